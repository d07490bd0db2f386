include tools/tools.mk

TOP := chervil_ctp
BUILD := build
RTL := $(filter-out rtl/tpmon.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/func.sdc
MONITOR := $(wildcard views/tpmon/tpmon.lef views/tpmon/tpmon_*.lib)
SETUP := flow/setup.tcl $(MONITOR)
EVENT_SLOTS ?= 8
export EVENT_SLOTS

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CHECK_DIR := $(BUILD)/check
EQUIV_DIR := $(realpath $(BUILD))/equivalence

.PHONY: all synth floorplan place picture check-floorplan check-floorplan-bad eqcheck early clean FORCE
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
SYNTH_INPUTS := $(RTL) $(SDC) tools/synth.tcl $(SETUP)
SYNTH_COMMAND = $(SYNTH_RUN) $(SYNTH_DIR) $(SDC) $(RTL)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_COMMAND) $(SYNTH_VERSION) $(EVENT_SLOTS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'cells|registers|area|slack' $(SYNTH_DIR)/synth.log | grep -v '^Warning' | tail -8

synth: $(SYNTH_DIR)/$(TOP).v

# FLOORPLAN
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(TOP).v $(SDC) $(SETUP) flow/floorplan.tcl flow/pads.tcl \
  flow/scan_swap.tcl flow/pdn.tcl

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(PNR_VERSION))

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.sha
	NETLIST=$(SYNTH_DIR)/$(TOP).v OUT_DIR=$(FLOORPLAN_DIR) $(PNR_RUN) flow/floorplan.tcl \
	  > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -E '^(floorplan|scan|pdn):' $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

# PLACEMENT
PLACE_INPUTS := $(FLOORPLAN_DIR)/$(TOP).odb $(SDC) $(SETUP) flow/place.tcl flow/scan_stitch.tcl

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/$(TOP).odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(PNR_VERSION))

$(PLACE_DIR)/$(TOP).def: $(PLACE_DIR)/inputs.sha
	FLOORPLAN_DB=$(FLOORPLAN_DIR)/$(TOP).odb OUT_DIR=$(PLACE_DIR) $(PNR_RUN) flow/place.tcl \
	  > $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E '^(scan|timing):' $(PLACE_DIR)/place.log

place: $(PLACE_DIR)/$(TOP).def

# PICTURE
doc/layout_placed.png: $(PLACE_DIR)/$(TOP).def flow/picture.tcl
	DEF=$(PLACE_DIR)/$(TOP).def IMAGE=$(realpath .)/$@ $(PICTURE_RUN) flow/picture.tcl \
	  > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 kB"; exit 1; }

picture: doc/layout_placed.png

# FLOORPLAN CHECKS
check-floorplan: $(PLACE_DIR)/$(TOP).def
	python3 flow/check_floorplan.py $(PLACE_DIR)/$(TOP).def

# The check must reject a layout with a flipped macro.
$(CHECK_DIR)/flipped.def: $(PLACE_DIR)/$(TOP).def flow/check_floorplan.py
	@mkdir -p $(@D)
	python3 flow/check_floorplan.py --flip-macro u_fifo_c --write $@ $<

check-floorplan-bad: $(CHECK_DIR)/flipped.def
	@if python3 flow/check_floorplan.py $<; then \
	  echo "check-floorplan-bad: the check passed a flipped macro"; exit 1; \
	else echo "check-floorplan-bad: the check rejected the flipped macro, as it must"; fi

# EQUIVALENCE
# Both sides are compared in functional mode. The libraries are those of synthesis, with
# the I/O library as synthesis read it.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIB_FILES := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(realpath $(SYNTH_DIR))/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach cell,2P_256x32 1P_256x16 1P_256x32 1P_256x64,$(KIT)/sg13g2_sram/lib/RM_IHPSG13_$(cell)_c2_bm_bist_slow_1p08V_125C.lib) \
  $(realpath views/tpmon/tpmon_slow.lib)
EQUIV_LIBS = $(foreach lib,$(EQUIV_LIB_FILES),--lib $(lib))
comma := ,
EQUIV_LIB_LIST = $(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIB_FILES),'$(lib)'))

$(EQUIV_DIR)/inputs/reference.v: $(RTL) $(SETUP) $(SYNTH_DIR)/$(TOP).v $(EQUIV_JOB) $(EQUIV_PADS) tools/tools.mk
	@mkdir -p $(@D)
	$(SYNTH_REF) --top $(TOP) -G EVENT_SLOTS=$(or $(EVENT_SLOTS),8) $(EQUIV_LIBS) -o $@ $(RTL) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

eqcheck: $(PLACE_DIR)/$(TOP).def $(EQUIV_DIR)/inputs/reference.v
	rm -rf $(EQUIV_DIR)/inputs/stages
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	sed $(EQUIV_PAD_MAP) $(PLACE_DIR)/$(TOP).v > $(EQUIV_DIR)/inputs/netlist.v
	sed $(EQUIV_PAD_MAP) $(EQUIV_DIR)/inputs/reference.v > $(EQUIV_DIR)/inputs/reference_pads.v
	cp $(EQUIV_PADS) $(EQUIV_DIR)/inputs/pads.v
	sed -e 's|@LIBS@|$(EQUIV_LIB_LIST)|' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml > equivalence.log 2>&1; status=$$?; tail -2 equivalence.log; exit $$status

# EARLY SIGN-OFF
early: $(PLACE_DIR)/$(TOP).def
	$(SIGNOFF_RUN) signoff/$(TOP).toml --early $(PLACE_DIR)/$(TOP).def

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CHECK_DIR) $(EQUIV_DIR)

FORCE:
