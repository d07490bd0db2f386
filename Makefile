include tools/tools.mk

TOP := chervil_ctp
BUILD ?= build
RTL_DIR ?= rtl
RTL := $(filter-out %/tpmon.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC := constraints/func.sdc
MONITOR := $(wildcard views/tpmon/tpmon.lef views/tpmon/tpmon_*.lib)
# The layout is closed at the 160 MHz grade.
GRADE_SDC := constraints/grade_160.sdc
SETUP := flow/setup.tcl $(GRADE_SDC) $(MONITOR)
# Empty keeps the RTL's own EVENT_SLOTS.
EVENT_SLOTS ?=
export EVENT_SLOTS

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
CHECK_DIR := $(BUILD)/check
BUILD_REAL := $(realpath $(shell mkdir -p $(BUILD) && echo $(BUILD)))
EQUIV_DIR := $(BUILD_REAL)/equivalence

.PHONY: all check-tools ci bench bench-sweep bench-counters bench-gaps forced-rate base synth floorplan place cts route gds picture unit-picture route-pictures check-floorplan \
  check-floorplan-bad equivalence early signoff scan-trees correlation clean FORCE
.DELETE_ON_ERROR:

all: place picture check-floorplan

# STAMPS
# A stage runs again when the content of its inputs or its command changes, whatever
# their dates. Each stamp holds a hash of both and is rewritten only when that changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
# Synthesis reads a single constraints file, in which the grade's values must stand ahead of
# the mode's lines, so it gets a run-time copy of both. A constraint line that it could not
# apply stops the stage, since it would otherwise build for area alone.
SYNTH_INPUTS := $(RTL) $(SDC) tools/synth.tcl $(SETUP)
SYNTH_SDC := $(SYNTH_DIR)/constraints.sdc
SYNTH_COMMAND = $(SYNTH_RUN) $(SYNTH_DIR) $(SYNTH_SDC) $(RTL)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_COMMAND) $(SYNTH_VERSION) $(EVENT_SLOTS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	cat $(GRADE_SDC) $(SDC) > $(SYNTH_SDC)
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E '$(SYNTH_SDC_FAULTS)' $(SYNTH_DIR)/synth.log; then \
	  echo "synthesis: constraint lines above were not applied"; rm -f $@; exit 1; fi
	@grep -E 'cells|registers|area|slack' $(SYNTH_DIR)/synth.log | grep -v '^Warning' | tail -8

synth: $(SYNTH_DIR)/$(TOP).v

# FLOORPLAN
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(TOP).v $(SDC) $(SETUP) flow/floorplan.tcl flow/pads.tcl \
  flow/scan_swap.tcl flow/pdn.tcl flow/supply_shapes.tcl flow/cones.tcl

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(PNR_VERSION))

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.sha
	NETLIST=$(SYNTH_DIR)/$(TOP).v OUT_DIR=$(FLOORPLAN_DIR) $(PNR_RUN) flow/floorplan.tcl \
	  > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -E '^(floorplan|scan|pdn):' $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

# PLACEMENT
PLACE_INPUTS := $(FLOORPLAN_DIR)/$(TOP).odb $(SDC) $(SETUP) flow/place.tcl flow/scan_stitch.tcl \
  flow/channel_check.tcl flow/cones.tcl flow/report.tcl

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/$(TOP).odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(PNR_VERSION))

$(PLACE_DIR)/$(TOP).def: $(PLACE_DIR)/inputs.sha
	FLOORPLAN_DB=$(FLOORPLAN_DIR)/$(TOP).odb OUT_DIR=$(PLACE_DIR) $(PNR_RUN) flow/place.tcl \
	  > $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E '^(scan|channel|timing):' $(PLACE_DIR)/place.log

place: $(PLACE_DIR)/$(TOP).def

# CLOCK TREES
CTS_INPUTS := $(PLACE_DIR)/$(TOP).odb $(SDC) $(SETUP) flow/cts.tcl flow/clock_report.tcl flow/report.tcl

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/$(TOP).def FORCE
	$(call stamp,$(CTS_INPUTS),$(PNR_VERSION))

$(CTS_DIR)/$(TOP).def: $(CTS_DIR)/inputs.sha
	PLACE_DB=$(PLACE_DIR)/$(TOP).odb OUT_DIR=$(CTS_DIR) $(PNR_RUN) flow/cts.tcl \
	  > $(CTS_DIR)/cts.log 2>&1 || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@grep -E '^(cts|clock|timing):' $(CTS_DIR)/cts.log

cts: $(CTS_DIR)/$(TOP).def

# ROUTING
ROUTE_INPUTS := $(CTS_DIR)/$(TOP).odb $(SDC) $(SETUP) flow/route.tcl flow/clock_report.tcl flow/report.tcl \
  flow/pads.tcl flow/supply_shapes.tcl flow/spef_corner.py $(PNR_HOOKS)

# The release layout is the whole flow. ECO=age_order_tie applies release 1.2's functional ECO
# below to a base built through the fault patch; it gives release 1.2's layout only at release
# 1.2's commit, whose flow and RTL the base then has.
ECO ?=

ifeq ($(ECO),)
$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/$(TOP).def FORCE
	$(call stamp,$(ROUTE_INPUTS),$(PNR_VERSION))

$(ROUTE_DIR)/$(TOP).def: $(ROUTE_DIR)/inputs.sha
	CTS_DB=$(CTS_DIR)/$(TOP).odb OUT_DIR=$(ROUTE_DIR) PNR_HOOKS=$(PNR_HOOKS) $(PNR_RUN) flow/route.tcl \
	  > $(ROUTE_DIR)/route.log 2>&1 || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@grep -E '^(route|clock|timing):' $(ROUTE_DIR)/route.log
else
# BASE LAYOUT
# Release 1.1's layout, rebuilt from the committed RTL with the ECO's fault patch, which puts
# back release 1.1's RTL, through the whole flow in a build folder of its own.
BASE_BUILD := $(BUILD)/base
ECO_PATCH := tests/faults/$(ECO).patch

$(BASE_BUILD)/src/rtl/stamp: $(wildcard rtl/*.sv) $(ECO_PATCH)
	rm -rf $(BASE_BUILD)/src && mkdir -p $(BASE_BUILD)/src/rtl
	cp rtl/*.sv $(BASE_BUILD)/src/rtl/
	patch -s -p1 -d $(BASE_BUILD)/src < $(ECO_PATCH)
	touch $@

# Sign-off compares the ECO with the base's database, which OpenROAD writes with every view.
base: $(BASE_BUILD)/src/rtl/stamp
	$(MAKE) --no-print-directory route $(BASE_BUILD)/gds/$(TOP).odb BUILD=$(BASE_BUILD) \
	  RTL_DIR=$(BASE_BUILD)/src/rtl ECO=

# FUNCTIONAL ECO
# The base's routed database takes the change that the new synthesis shows (eco/eco.tcl), and
# is routed again only where nets changed, against the same supply shapes as the base.
ECO_INPUTS := $(BASE_BUILD)/route/$(TOP).odb $(SYNTH_DIR)/$(TOP).v $(SDC) $(SETUP) eco/eco.tcl \
  eco/check_registers.py flow/report.tcl flow/clock_report.tcl flow/pads.tcl flow/supply_shapes.tcl

$(ROUTE_DIR)/inputs.sha: $(SYNTH_DIR)/$(TOP).v base FORCE
	$(call stamp,$(ECO_INPUTS),$(PNR_VERSION))

$(ROUTE_DIR)/$(TOP).def: $(ROUTE_DIR)/inputs.sha
	BASE_DB=$(BASE_BUILD)/route/$(TOP).odb OUT_DIR=$(ROUTE_DIR) $(PNR_RUN) eco/eco.tcl \
	  > $(ROUTE_DIR)/eco.log 2>&1 || { tail -20 $(ROUTE_DIR)/eco.log; exit 1; }
	@grep -E '^(eco|route|clock|timing):' $(ROUTE_DIR)/eco.log
	python3 eco/check_registers.py $(SYNTH_DIR)/$(TOP).v $(BASE_BUILD)/route/$(TOP).def $@ | tee $(ROUTE_DIR)/registers.rpt
endif

route: $(ROUTE_DIR)/$(TOP).def

# Buffer trees of scan_en and scan_mode on the routed database, with scan_en's shift timing.
$(ROUTE_DIR)/scan_trees.rpt: $(ROUTE_DIR)/$(TOP).def flow/scan_trees.tcl
	ROUTE_DB=$(ROUTE_DIR)/$(TOP).odb OUT_DIR=$(ROUTE_DIR) PNR_HOOKS=$(PNR_HOOKS) $(PNR_RUN) flow/scan_trees.tcl \
	  > $(ROUTE_DIR)/scan_trees.log 2>&1 || { tail -20 $(ROUTE_DIR)/scan_trees.log; exit 1; }
	@grep '^scan_trees:' $(ROUTE_DIR)/scan_trees.log

scan-trees: $(ROUTE_DIR)/scan_trees.rpt

# GDS
# The routed DEF is streamed with the cells' own layouts, filled, and closed by the kit's
# seal ring, all in the design's top cell. Sign-off also gets a database written by OpenROAD,
# which can read the pads' views with the DEF.
GDS_DIR := $(BUILD)/gds
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(GDS_DIR)/$(TOP).gds: $(ROUTE_DIR)/$(TOP).def flow/gds.py flow/fill.py $(MONITOR)
	@mkdir -p $(@D)
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$(GDS_DIR)/streamed.gds \
	  > $(GDS_DIR)/gds.log 2>&1 || { tail -20 $(GDS_DIR)/gds.log; exit 1; }
	klayout -zz -r flow/fill.py -rd gds_file=$(GDS_DIR)/streamed.gds -rd out_file=$(GDS_DIR)/filled.gds \
	  > $(GDS_DIR)/fill.log 2>&1 || { tail -20 $(GDS_DIR)/fill.log; exit 1; }
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
	  -rd width=$$die -rd height=$$die -rd input=$(GDS_DIR)/filled.gds -rd output=$@ \
	  > $(GDS_DIR)/sealring.log 2>&1 || { tail -20 $(GDS_DIR)/sealring.log; exit 1; }
	@grep -h '^\(gds\|fill\):' $(GDS_DIR)/gds.log $(GDS_DIR)/fill.log

$(GDS_DIR)/$(TOP).odb: $(ROUTE_DIR)/$(TOP).def flow/gds.tcl $(SETUP)
	@mkdir -p $(@D)
	DEF=$< ODB=$@ openroad -no_splash -exit flow/gds.tcl > $(GDS_DIR)/odb.log 2>&1 || { tail -20 $(GDS_DIR)/odb.log; exit 1; }

gds: $(GDS_DIR)/$(TOP).gds $(GDS_DIR)/$(TOP).odb

# PICTURE
doc/layout_placed.png: $(PLACE_DIR)/$(TOP).def flow/picture.tcl
	DEF=$(PLACE_DIR)/$(TOP).def IMAGE=$(abspath $(PLACE_DIR))/layout.png $(PICTURE_RUN) flow/picture.tcl \
	  > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	$(PICTURE_SHRINK) $(PLACE_DIR)/layout.png $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 kB"; exit 1; }

picture: doc/layout_placed.png

# Cells in the colours of their units, macros named; the cone search takes about five minutes.
doc/layout_units.png: $(PLACE_DIR)/$(TOP).def flow/unit_picture.tcl flow/cones.tcl
	DEF=$(PLACE_DIR)/$(TOP).def IMAGE=$(abspath $(PLACE_DIR))/units.png $(PICTURE_RUN) flow/unit_picture.tcl \
	  > $(PLACE_DIR)/unit_picture.log 2>&1 || { tail -20 $(PLACE_DIR)/unit_picture.log; exit 1; }
	$(PICTURE_SHRINK) $(PLACE_DIR)/units.png $@
	@test $$(stat -c %s $@) -lt 600000 || { echo "$@ is over 600 kB"; exit 1; }

unit-picture: doc/layout_units.png

# The pictures are reduced to 64 colours to stay small. The ECO routes only its changed nets,
# so its congestion map is the base's global route.
doc/congestion_global_route.png: $(ROUTE_DIR)/$(TOP).def flow/congestion_picture.tcl
	DEF=$(if $(ECO),$(BUILD)/base/route,$(ROUTE_DIR))/global_route.def IMAGE=$(abspath $(ROUTE_DIR))/congestion.png \
	  $(PICTURE_RUN) flow/congestion_picture.tcl > $(ROUTE_DIR)/congestion_picture.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/congestion_picture.log; exit 1; }
	$(PICTURE_SHRINK) $(ROUTE_DIR)/congestion.png $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 kB"; exit 1; }

doc/layout_routed.png: $(ROUTE_DIR)/$(TOP).def flow/picture.tcl
	DEF=$(ROUTE_DIR)/$(TOP).def IMAGE=$(abspath $(ROUTE_DIR))/layout.png LAYERS="Metal2 Metal3 Metal4 Metal5" \
	  $(PICTURE_RUN) flow/picture.tcl > $(ROUTE_DIR)/picture.log 2>&1 || { tail -20 $(ROUTE_DIR)/picture.log; exit 1; }
	$(PICTURE_SHRINK) $(ROUTE_DIR)/layout.png $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 kB"; exit 1; }

route-pictures: doc/congestion_global_route.png doc/layout_routed.png

# FLOORPLAN CHECKS
# With the ECO, the release's placement is the base's.
ifeq ($(ECO),)
LAYOUT_PLACE_DIR := $(PLACE_DIR)
LAYOUT_PLACED := $(PLACE_DIR)/$(TOP).def
else
LAYOUT_PLACE_DIR := $(BUILD)/base/place
LAYOUT_PLACED := base
endif

check-floorplan: $(LAYOUT_PLACED)
	python3 flow/check_floorplan.py $(LAYOUT_PLACE_DIR)/$(TOP).def

# The check must reject a layout with a flipped macro.
$(CHECK_DIR)/flipped.def: $(LAYOUT_PLACED) flow/check_floorplan.py
	@mkdir -p $(@D)
	python3 flow/check_floorplan.py --flip-macro u_fifo_c --write $@ $(LAYOUT_PLACE_DIR)/$(TOP).def

# It must also reject an analog supply stack lowered 1 um into the monitor keep-out.
$(CHECK_DIR)/avdd_lowered.def: $(LAYOUT_PLACED) flow/check_floorplan.py
	@mkdir -p $(@D)
	python3 flow/check_floorplan.py --lower-net AVDD 1.0 --write $@ $(LAYOUT_PLACE_DIR)/$(TOP).def

check-floorplan-bad: $(CHECK_DIR)/flipped.def $(CHECK_DIR)/avdd_lowered.def
	@if python3 flow/check_floorplan.py $(CHECK_DIR)/flipped.def; then \
	  echo "check-floorplan-bad: the check passed a flipped macro"; exit 1; \
	else echo "check-floorplan-bad: the check rejected the flipped macro, as it must"; fi
	@if python3 flow/check_floorplan.py $(CHECK_DIR)/avdd_lowered.def; then \
	  echo "check-floorplan-bad: the check passed AVDD in the monitor keep-out"; exit 1; \
	else echo "check-floorplan-bad: the check rejected AVDD in the monitor keep-out, as it must"; fi

# EQUIVALENCE
# Both sides are compared in functional mode. The libraries are those of synthesis, with
# the I/O library as synthesis read it.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIB_FILES := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(BUILD_REAL)/synth/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach cell,2P_256x32 1P_256x16 1P_256x32 1P_256x64,$(KIT)/sg13g2_sram/lib/RM_IHPSG13_$(cell)_c2_bm_bist_slow_1p08V_125C.lib) \
  $(realpath views/tpmon/tpmon_slow.lib)
EQUIV_LIBS = $(foreach lib,$(EQUIV_LIB_FILES),--lib $(lib))
comma := ,
EQUIV_LIB_LIST = $(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIB_FILES),'$(lib)'))

$(EQUIV_DIR)/inputs/reference.v: $(RTL) $(SETUP) $(SYNTH_DIR)/$(TOP).v $(EQUIV_JOB) $(EQUIV_PADS) tools/tools.mk
	@mkdir -p $(@D)
	$(SYNTH_REF) --top $(TOP) $(if $(EVENT_SLOTS),-G EVENT_SLOTS=$(EVENT_SLOTS)) $(EQUIV_LIBS) -o $@ $(RTL) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

# With the ECO, the placed netlist is the base's, so the new synthesized netlist is compared.
EQUIV_NETLIST := $(if $(ECO),$(SYNTH_DIR)/$(TOP).v,$(PLACE_DIR)/$(TOP).v)

equivalence: $(EQUIV_NETLIST) $(EQUIV_DIR)/inputs/reference.v
	rm -rf $(EQUIV_DIR)/inputs/stages
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	sed $(EQUIV_PAD_MAP) $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/netlist.v
	sed $(EQUIV_PAD_MAP) $(EQUIV_DIR)/inputs/reference.v > $(EQUIV_DIR)/inputs/reference_pads.v
	cp $(EQUIV_PADS) $(EQUIV_DIR)/inputs/pads.v
	sed -e 's|@LIBS@|$(EQUIV_LIB_LIST)|' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml > equivalence.log 2>&1; status=$$?; tail -2 equivalence.log; exit $$status

# SIGN-OFF
SIGNOFF_DIR := $(BUILD)/signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_CHECKS_160 ?= lock,design,bench

early: $(LAYOUT_PLACED)
	$(SIGNOFF_RUN) signoff/$(TOP).toml --early $(LAYOUT_PLACE_DIR)/$(TOP).def --out $(SIGNOFF_DIR)/early
	$(SIGNOFF_RUN) signoff/$(TOP)_160.toml --early $(LAYOUT_PLACE_DIR)/$(TOP).def --out $(SIGNOFF_DIR)/early_160

# SPEED GRADES
# One build is signed off at both grades: signoff/chervil_ctp.toml (137.5 MHz) and
# signoff/chervil_ctp_160.toml (160 MHz), each with its own limits, design file and grade
# constraints. Their bench runs clock the core at the grade's period.

bench:
	$(SIGNOFF_RUN) signoff/$(TOP).toml --only bench --out $(SIGNOFF_DIR)/bench
	$(SIGNOFF_RUN) signoff/$(TOP)_160.toml --only bench --out $(SIGNOFF_DIR)/bench_160

# SEED SWEEP
# Every bench run at each seed of SWEEP_SEEDS (first:last), outside sign-off, on the same sources
# and cell models. The link oscillators, the traffic and the noise all follow the seed.
# SWEEP_DESIGN=design_160.json runs them at the 160 MHz grade's core period.
SWEEP_DIR := $(BUILD)/sweep
SWEEP_SEEDS ?= 1:20
SWEEP_DESIGN ?= design.json
SWEEP_JOBS ?= 8
SWEEP_TESTS ?=
SWEEP_FILES = model/ctp_model_pkg.sv tb/ctp_tb_monitor_pkg.sv tb/ctp_tb_pkg.sv views/tpmon/tpmon_model.sv \
  $(addprefix -v ,$(FOUR_STATE_MODELS)) $(RTL) tb/ctp_tb.sv

bench-sweep:
	@rm -rf $(SWEEP_DIR)/runs && mkdir -p $(SWEEP_DIR)
	$(call SWEEP_BUILD,ctp_tb,$(SWEEP_DIR)/obj) -Imodel -Itb -Irtl $(SWEEP_FILES) > $(SWEEP_DIR)/build.log 2>&1 \
	  || { tail -20 $(SWEEP_DIR)/build.log; exit 1; }
	python3 tb/sweep.py --bench $(SWEEP_DIR)/obj/bench --design $(SWEEP_DESIGN) --out $(SWEEP_DIR)/runs \
	  --seeds $(SWEEP_SEEDS) --jobs $(SWEEP_JOBS) $(if $(SWEEP_TESTS),--tests $(SWEEP_TESTS))

# LONG COUNTER RUN
# The bench's counters_long run, outside sign-off's twelve: every statistics counter past 65,535
# and DROPPED_A past 262,144, each read, cleared and read again. The bench is built as for the
# seed sweep.
COUNTERS_DIR := $(BUILD)/counters
COUNTERS_SEED ?= 1

bench-counters:
	@rm -rf $(COUNTERS_DIR) && mkdir -p $(COUNTERS_DIR)
	$(call SWEEP_BUILD,ctp_tb,$(COUNTERS_DIR)/obj) -Imodel -Itb -Irtl $(SWEEP_FILES) > $(COUNTERS_DIR)/build.log 2>&1 \
	  || { tail -20 $(COUNTERS_DIR)/build.log; exit 1; }
	$(COUNTERS_DIR)/obj/bench +test=counters_long +seed=$(COUNTERS_SEED) +period_ns=7.272 > $(COUNTERS_DIR)/run.log 2>&1; \
	  grep -v '^SIGNOFF' $(COUNTERS_DIR)/run.log | tail -12; \
	  grep -q '^BENCH PASS' $(COUNTERS_DIR)/run.log && ! grep -q 'BENCH FAIL\|%Error' $(COUNTERS_DIR)/run.log

# GAPS IN A LINK'S WORDS
# The gap phases that sign-off runs at the end of dr08_soft_resets and dr09_restart, and those kept
# out of it (gap_long_stalls for its 1.9 ms of simulated time, gap_out_reset_long, which needs 16
# event slots, and gap_hold_sweep), each on its own, with the chip built at each of GAPS_SLOTS
# event slots and run at both grades' core periods (the period of design.json and of design_160.json).
GAPS_DIR := $(BUILD)/gaps
GAPS_SLOTS ?= 4 16
GAPS_SEED ?= 1
GAPS_TESTS := gap_link_reset,gap_hold_drops,gap_join,gap_long_stalls,gap_reset_windows,gap_reset_reorder,gap_out_reset_long,gap_hold_sweep,gap_join_quiet

bench-gaps:
	@rm -rf $(GAPS_DIR) && mkdir -p $(GAPS_DIR)
	@for slots in $(GAPS_SLOTS); do \
	  $(call SWEEP_BUILD,ctp_tb,$(GAPS_DIR)/obj_$$slots) -DBENCH_EVENT_SLOTS=$$slots -Imodel -Itb -Irtl $(SWEEP_FILES) \
	    > $(GAPS_DIR)/build_$$slots.log 2>&1 || { tail -20 $(GAPS_DIR)/build_$$slots.log; exit 1; }; \
	done
	@status=0; for slots in $(GAPS_SLOTS); do for design in design.json design_160.json; do \
	  echo "EVENT_SLOTS $$slots, $$design"; \
	  python3 tb/sweep.py --bench $(GAPS_DIR)/obj_$$slots/bench --design $$design --tests $(GAPS_TESTS) \
	    --seeds $(GAPS_SEED):$(GAPS_SEED) --jobs 3 --out $(GAPS_DIR)/runs_$${slots}_$$(basename $$design .json) \
	    || status=1; \
	done; done; exit $$status

# FORCED-CLOSE RATE
# The reference model alone under the sustained workload's traffic, at several slot counts,
# outside sign-off (about five minutes with the defaults).
RATE_DIR := $(BUILD)/rate
RATE_STREAM_US ?= 1000000
RATE_SEEDS ?= 1 2 3 4
RATE_SLOTS ?= 4 5 6 8 12 16

forced-rate:
	@rm -rf $(RATE_DIR) && mkdir -p $(RATE_DIR)
	for slots in $(RATE_SLOTS); do for seed in $(RATE_SEEDS); do echo $$slots $$seed; done; done | \
	  xargs -P 4 -n 2 sh -c 'cd $(RATE_DIR) && $(RATE_SIM) --top ctp_rate_tb --seed $$1 $(CURDIR)/model/ctp_model_pkg.sv \
	    $(CURDIR)/tb/rate/ctp_rate_tb.sv +slots=$$0 +seed=$$1 +stream_us=$(RATE_STREAM_US) +report=20 \
	    > slots$$0_seed$$1.log 2>&1 || { tail -3 slots$$0_seed$$1.log; exit 255; }'
	python3 tb/rate/rate_table.py --run-us 60 $(RATE_DIR)/slots*_seed*.log | tee $(RATE_DIR)/table.txt

# The whole sign-off, on the netlist, routed DEF and GDS of this build. SIGNOFF_OPTIONS=--record
# renews runs/signoff.csv.
SIGNOFF_OPTIONS ?=

# Both grades run side by side, each in its own folder (full for 137.5 MHz, full_160), and
# their logs are printed when both have ended. The project's own checks follow on the same
# layout, whatever the verdicts, and the target fails if any part does.
signoff: $(SYNTH_DIR)/$(TOP).v $(ROUTE_DIR)/$(TOP).def $(GDS_DIR)/$(TOP).gds $(GDS_DIR)/$(TOP).odb \
  $(ROUTE_DIR)/scan_trees.rpt
	@mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF_RUN) signoff/$(TOP).toml -D build=$(BUILD) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_DIR)/full \
	  > $(SIGNOFF_DIR)/full.log 2>&1 & first=$$!; \
	$(SIGNOFF_RUN) signoff/$(TOP)_160.toml -D build=$(BUILD) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_DIR)/full_160 \
	  > $(SIGNOFF_DIR)/full_160.log 2>&1 & second=$$!; \
	wait $$first; verdict=$$?; wait $$second; verdict_160=$$?; \
	cat $(SIGNOFF_DIR)/full.log $(SIGNOFF_DIR)/full_160.log; \
	$(MAKE) -k --no-print-directory checks checks-bad; checks=$$?; \
	test $$verdict -eq 0 -a $$verdict_160 -eq 0 -a $$checks -eq 0

# CORRELATION
# The flow's timing of the routed layout, extracted as sign-off extracts it, against the
# figures of sign-off's last whole run on the same build at the flow's grade (160 MHz), and how
# early the capture clocks of the worst 100 clk_core setup paths arrive.
CORRELATION_DIR := $(BUILD)/correlation

correlation: $(ROUTE_DIR)/$(TOP).def
	for mode in func shift; do \
	  mkdir -p $(CORRELATION_DIR)/$$mode; \
	  MODE=$$mode ROUTE_DB=$(ROUTE_DIR)/$(TOP).odb OUT_DIR=$(CORRELATION_DIR)/$$mode PNR_HOOKS=$(PNR_HOOKS) \
	    $(PNR_RUN) flow/correlation.tcl > $(CORRELATION_DIR)/$$mode/correlation.log 2>&1 \
	    || { tail -20 $(CORRELATION_DIR)/$$mode/correlation.log; exit 1; }; \
	  python3 flow/correlation.py --mode $$mode --flow $(CORRELATION_DIR)/$$mode --signoff $(SIGNOFF_DIR)/full_160 \
	    > $(CORRELATION_DIR)/$$mode/correlation.rst || exit 1; \
	  echo "$$mode mode:"; cat $(CORRELATION_DIR)/$$mode/correlation.rst; \
	done
	python3 flow/capture_early.py --nominal $(CORRELATION_DIR)/func/clk_core_worst_nominal.rpt \
	  --derated $(CORRELATION_DIR)/func/clk_core_worst_derated.rpt

# CONTINUOUS INTEGRATION
# The steps run in this order, and the first failure stops the run.
# The mutants and coverage run once, at 137.5 MHz, since both grades have one RTL.
ci:
	$(SIGNOFF_RUN) signoff/$(TOP).toml --only $(CI_CHECKS) --out $(SIGNOFF_DIR)/ci_bench
	$(SIGNOFF_RUN) signoff/$(TOP)_160.toml --only $(CI_CHECKS_160) --out $(SIGNOFF_DIR)/ci_bench_160
	$(MAKE) -j 1 synth $(if $(ECO),route,floorplan place) check-floorplan check-floorplan-bad equivalence early
	$(MAKE) -j 1 scan-shift scan-shift-bad CHECK_DEF=$(if $(ECO),$(ROUTE_DIR),$(PLACE_DIR))/$(TOP).def
	$(MAKE) -j 1 four-state four-state-bad

# TOOLS
check-tools:
	@missing=0; \
	for entry in $(TOOL_VERSIONS); do \
	  tool=$${entry%%:*}; option=$${entry#*:}; \
	  if command -v $$tool > /dev/null; then \
	    printf '%-10s %s\n' $$tool "$$($$tool $$option 2>&1 | grep -v '^ *$$' | head -1)"; \
	  else echo "$$tool: not found on PATH"; missing=1; fi; \
	done; exit $$missing

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(GDS_DIR) $(CHECK_DIR) $(EQUIV_DIR)

FORCE:
include checks/checks.mk
include flow/handoff.mk
include flow/docs.mk
