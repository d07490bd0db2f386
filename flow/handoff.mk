# HAND-OFF VIEWS
# The views are written from the routed layout of $(BUILD) and its sign-off database into
# $(BUILD)/handoff. No target here rebuilds the layout: a missing input fails.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_OPENROAD = openroad -no_splash -exit
HANDOFF_PYTHON = PYTHONDONTWRITEBYTECODE=1 python3
HANDOFF_ROUTED_DB = $(BUILD)/route/$(TOP).odb
HANDOFF_SIGNOFF_DB = $(BUILD)/gds/$(TOP).odb
HANDOFF_LAYOUT_GDS = $(BUILD)/gds/$(TOP).gds
HANDOFF_TECH = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_MONITOR := views/tpmon/tpmon.lef $(foreach corner,slow typ fast,views/tpmon/tpmon_$(corner).lib)

# SPEED GRADES
# The layout, its parasitics and netlists serve both grades. The timing and constraint views
# are written once for each grade from its grade file, and carry the grade in their names
# (137 for 137.5 MHz, 160). Each grade's views are checked against its own sign-off run.
HANDOFF_GRADES := 137 160
HANDOFF_RUN_137 = $(BUILD)/signoff/full
HANDOFF_RUN_160 = $(BUILD)/signoff/full_160

HANDOFF_GDS = $(HANDOFF_DIR)/$(TOP).gds
HANDOFF_LEF = $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_NETLISTS = $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).pg.v
handoff_libs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(1)_$(corner).lib)
handoff_sdcs = $(foreach mode,func shift,$(HANDOFF_DIR)/$(TOP)_$(mode)_$(1).sdc)
HANDOFF_LIBS = $(foreach grade,$(HANDOFF_GRADES),$(call handoff_libs,$(grade)))
HANDOFF_SDCS = $(foreach grade,$(HANDOFF_GRADES),$(call handoff_sdcs,$(grade)))
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_NETLISTS) $(HANDOFF_SDCS)

.PHONY: handoff handoff-check handoff-check-bad handoff-ports handoff-timing handoff-constraints monitor-views \
  monitor-views-bad $(foreach grade,$(HANDOFF_GRADES),handoff-timing-$(grade) handoff-constraints-$(grade))

# Views named before the grades, left by an earlier hand-off in the same folder, are removed
# so that neither grade's integrator takes them.
HANDOFF_UNGRADED = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
  $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc

handoff: $(HANDOFF_VIEWS)
	rm -f $(HANDOFF_UNGRADED)
	@ls -l $(HANDOFF_VIEWS)

# INPUTS
# The views follow the content of the layout, the constraints, the monitor's views and
# these scripts, whatever their dates.
HANDOFF_INPUTS = $(HANDOFF_ROUTED_DB) $(HANDOFF_SIGNOFF_DB) $(HANDOFF_LAYOUT_GDS) constraints/func.sdc \
  constraints/shift.sdc $(foreach grade,$(HANDOFF_GRADES),constraints/grade_$(grade).sdc) flow/setup.tcl \
  $(HANDOFF_MONITOR)

# The sign-off database and the GDS must have been written from the routed layout.
$(HANDOFF_WORK)/inputs.sha: FORCE
	@for file in $(HANDOFF_INPUTS); do test -f $$file || { echo "handoff: no $$file"; exit 1; }; done
	@for file in $(HANDOFF_SIGNOFF_DB) $(HANDOFF_LAYOUT_GDS); do test $$file -nt $(HANDOFF_ROUTED_DB) \
	  || { echo "handoff: $$file is older than $(HANDOFF_ROUTED_DB); make gds first"; exit 1; }; done
	$(call stamp,$(HANDOFF_INPUTS),$(PNR_VERSION))

# GDS
# The filled GDS with its seal ring, as sign-off read it.
$(HANDOFF_GDS): $(HANDOFF_WORK)/inputs.sha
	cp $(HANDOFF_LAYOUT_GDS) $@

# PARASITICS
$(HANDOFF_SPEFS) &: $(HANDOFF_WORK)/inputs.sha flow/handoff/parasitics.tcl flow/handoff/corners.tcl
	SIGNOFF_DB=$(HANDOFF_SIGNOFF_DB) OUT_DIR=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) flow/handoff/parasitics.tcl \
	  > $(HANDOFF_WORK)/parasitics.log 2>&1 || { tail -20 $(HANDOFF_WORK)/parasitics.log; exit 1; }
	@grep '^parasitics:' $(HANDOFF_WORK)/parasitics.log

# TIMING MODELS
# One session a grade and corner, each from a run-time copy of the func SDC without driving
# cells. The copy starts with its grade file, because the mode file stops without one.
$(HANDOFF_WORK)/func_model_%.sdc: constraints/grade_%.sdc constraints/func.sdc $(HANDOFF_WORK)/inputs.sha
	cat $< > $@
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' constraints/func.sdc >> $@
	@! grep -n set_driving_cell $@

define handoff_liberty
	GRADE_SDC=constraints/grade_$(1).sdc CORNER=$(2) ROUTED_DB=$(HANDOFF_ROUTED_DB) \
	  SDC=$(HANDOFF_WORK)/func_model_$(1).sdc SPEF=$< OUT=$@ $(PNR_RUN) flow/handoff/liberty.tcl > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }
endef

$(call handoff_libs,137): $(HANDOFF_DIR)/$(TOP)_137_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef \
    $(HANDOFF_WORK)/func_model_137.sdc flow/handoff/liberty.tcl flow/handoff/corners.tcl
	$(call handoff_liberty,137,$*,$(HANDOFF_WORK)/liberty_137_$*.log)

$(call handoff_libs,160): $(HANDOFF_DIR)/$(TOP)_160_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef \
    $(HANDOFF_WORK)/func_model_160.sdc flow/handoff/liberty.tcl flow/handoff/corners.tcl
	$(call handoff_liberty,160,$*,$(HANDOFF_WORK)/liberty_160_$*.log)

# NETLISTS
$(HANDOFF_NETLISTS) &: $(HANDOFF_WORK)/inputs.sha flow/handoff/netlist.tcl
	SIGNOFF_DB=$(HANDOFF_SIGNOFF_DB) OUT_DIR=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl \
	  > $(HANDOFF_WORK)/netlist.log 2>&1 || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }
	@grep '^netlist:' $(HANDOFF_WORK)/netlist.log

# CONSTRAINTS
# Both modes of one grade come from one session.
$(HANDOFF_DIR)/$(TOP)_func_%.sdc $(HANDOFF_DIR)/$(TOP)_shift_%.sdc: constraints/grade_%.sdc $(HANDOFF_WORK)/inputs.sha \
    flow/handoff/constraints.tcl flow/handoff/corners.tcl
	GRADE_SDC=$< ROUTED_DB=$(HANDOFF_ROUTED_DB) OUT_DIR=$(HANDOFF_DIR) $(PNR_RUN) flow/handoff/constraints.tcl \
	  > $(HANDOFF_WORK)/constraints_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/constraints_$*.log; exit 1; }

# ABSTRACT
$(HANDOFF_LEF): $(HANDOFF_WORK)/inputs.sha flow/handoff/abstract.tcl
	ROUTED_DB=$(HANDOFF_ROUTED_DB) OUT=$@ $(PNR_RUN) flow/handoff/abstract.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	@grep '^abstract:' $(HANDOFF_WORK)/abstract.log

# CHECKS
# Each check prints one summary line and exits non-zero on a failure or when it cannot run.
# A check on a bad input passes only when the check ran to its summary and failed.
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks

define handoff_expect_failure
	@mkdir -p $(HANDOFF_CHECKS)/bad
	@if $(2) > $(HANDOFF_CHECKS)/bad/$(1).log 2>&1; then \
	  tail -5 $(HANDOFF_CHECKS)/bad/$(1).log; echo "$(1): the check passed a bad input"; exit 1; \
	elif grep -E '^[a-z_]+: [0-9].*FAIL$$' $(HANDOFF_CHECKS)/bad/$(1).log; then \
	  echo "$(1): the check rejected the bad input, as it must"; \
	else tail -5 $(HANDOFF_CHECKS)/bad/$(1).log; echo "$(1): the check did not run"; exit 1; fi
endef

HANDOFF_PORTS = $(HANDOFF_PYTHON) flow/handoff/check_ports.py --pads flow/pads.tcl
# The timing check reads the derates and the board load from the grade's copy of the func SDC.
HANDOFF_TIMING = $(HANDOFF_PYTHON) flow/handoff/check_timing.py \
  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
handoff_lib_args = $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(HANDOFF_DIR)/$(TOP)_$(1)_$(corner).lib)

# Each mode and corner is timed in a session of its own on one thread, four at a time.
HANDOFF_CONSTRAINTS = $(HANDOFF_PYTHON) flow/handoff/check_constraints.py --netlist $(HANDOFF_DIR)/$(TOP).v \
  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/$(TOP)_$(corner).spef) --jobs 4
handoff_sdc_args = $(foreach mode,func shift,--sdc $(mode)=$(HANDOFF_DIR)/$(TOP)_$(mode)_$(1).sdc)

handoff-check: handoff-ports handoff-timing handoff-constraints
handoff-timing: $(foreach grade,$(HANDOFF_GRADES),handoff-timing-$(grade))
handoff-constraints: $(foreach grade,$(HANDOFF_GRADES),handoff-constraints-$(grade))

handoff-ports: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_NETLISTS)
	@mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_PORTS) --lef $(HANDOFF_LEF) $(foreach lib,$(HANDOFF_LIBS),--liberty $(lib)) \
	  $(foreach netlist,$(HANDOFF_NETLISTS),--netlist $(netlist)) > $(HANDOFF_CHECKS)/ports.rpt; \
	  status=$$?; cat $(HANDOFF_CHECKS)/ports.rpt; exit $$status

$(foreach grade,$(HANDOFF_GRADES),handoff-timing-$(grade)): handoff-timing-%: $(HANDOFF_SPEFS) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_%_$(corner).lib) $(HANDOFF_WORK)/func_model_%.sdc
	@mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_TIMING) --grade $* --sdc $(HANDOFF_WORK)/func_model_$*.sdc --signoff $(HANDOFF_RUN_$*) \
	  $(call handoff_lib_args,$*) > $(HANDOFF_CHECKS)/timing_$*.rpt; \
	  status=$$?; cat $(HANDOFF_CHECKS)/timing_$*.rpt; exit $$status

$(foreach grade,$(HANDOFF_GRADES),handoff-constraints-$(grade)): handoff-constraints-%: $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) \
    $(HANDOFF_DIR)/$(TOP)_func_%.sdc $(HANDOFF_DIR)/$(TOP)_shift_%.sdc
	@mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_CONSTRAINTS) --grade $* --signoff $(HANDOFF_RUN_$*) --work $(HANDOFF_CHECKS)/constraints_$* \
	  $(call handoff_sdc_args,$*) > $(HANDOFF_CHECKS)/constraints_$*.rpt; \
	  status=$$?; cat $(HANDOFF_CHECKS)/constraints_$*.rpt; exit $$status

# BAD INPUTS
# The ports check must reject an abstract with two link pins swapped. At each grade, the
# timing check must reject a slow model timed on the nominal parasitics, and the constraints
# check a func SDC whose clk_core runs 0.2 ns short. The constraints check must also reject
# the 137.5 MHz SDC views against the 160 MHz sign-off run.
$(HANDOFF_CHECKS)/bad/swapped_pins.lef: $(HANDOFF_LEF) flow/handoff/faults.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) flow/handoff/faults.py swap-pins $< $@ 'lnk_a_data[0]' 'lnk_a_data[1]'

$(HANDOFF_CHECKS)/bad/$(TOP)_%_slow_1p08V_125C.lib: $(HANDOFF_DIR)/$(TOP)_typ_1p20V_25C.spef \
    $(HANDOFF_WORK)/func_model_%.sdc flow/handoff/liberty.tcl
	@mkdir -p $(@D)
	$(call handoff_liberty,$*,slow_1p08V_125C,$(@D)/liberty_nominal_$*.log)

$(HANDOFF_CHECKS)/bad/$(TOP)_func_%.sdc: $(HANDOFF_DIR)/$(TOP)_func_%.sdc flow/handoff/faults.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) flow/handoff/faults.py short-period $< $@ clk_core 0.2

HANDOFF_BAD_CHECKS = handoff-ports-bad $(foreach grade,$(HANDOFF_GRADES),handoff-timing-$(grade)-bad \
  handoff-constraints-$(grade)-bad) handoff-constraints-grade-bad
.PHONY: $(HANDOFF_BAD_CHECKS)

handoff-check-bad: $(HANDOFF_BAD_CHECKS)

handoff-ports-bad: $(HANDOFF_CHECKS)/bad/swapped_pins.lef $(HANDOFF_LIBS) $(HANDOFF_NETLISTS)
	$(call handoff_expect_failure,handoff-ports-bad,$(HANDOFF_PORTS) --lef $< \
	  $(foreach lib,$(HANDOFF_LIBS),--liberty $(lib)) $(foreach netlist,$(HANDOFF_NETLISTS),--netlist $(netlist)))

$(foreach grade,$(HANDOFF_GRADES),handoff-timing-$(grade)-bad): handoff-timing-%-bad: \
    $(HANDOFF_CHECKS)/bad/$(TOP)_%_slow_1p08V_125C.lib $(HANDOFF_SPEFS) $(HANDOFF_WORK)/func_model_%.sdc
	$(call handoff_expect_failure,handoff-timing-$*-bad,$(HANDOFF_TIMING) --grade $* \
	  --sdc $(HANDOFF_WORK)/func_model_$*.sdc --signoff $(HANDOFF_RUN_$*) --liberty slow_1p08V_125C=$<)

$(foreach grade,$(HANDOFF_GRADES),handoff-constraints-$(grade)-bad): handoff-constraints-%-bad: \
    $(HANDOFF_CHECKS)/bad/$(TOP)_func_%.sdc $(HANDOFF_DIR)/$(TOP)_shift_%.sdc $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS)
	$(call handoff_expect_failure,handoff-constraints-$*-bad,$(HANDOFF_CONSTRAINTS) --grade $* \
	  --signoff $(HANDOFF_RUN_$*) --work $(HANDOFF_CHECKS)/bad/constraints_$* --sdc func=$< \
	  --sdc shift=$(HANDOFF_DIR)/$(TOP)_shift_$*.sdc)

handoff-constraints-grade-bad: $(call handoff_sdcs,137) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS)
	$(call handoff_expect_failure,handoff-constraints-grade-bad,$(HANDOFF_CONSTRAINTS) --grade 160 \
	  --signoff $(HANDOFF_RUN_160) --work $(HANDOFF_CHECKS)/bad/constraints_grade $(call handoff_sdc_args,137))

# MONITOR VIEWS
# The monitor's abstract against the placed and routed macro in the routed DEF and the
# final GDS, and its abstract and timing views against the specification.
MONITOR_VIEWS = $(HANDOFF_PYTHON) flow/handoff/check_monitor.py --def $(BUILD)/route/$(TOP).def --gds $(HANDOFF_LAYOUT_GDS) \
  --layer-map $(HANDOFF_TECH)/sg13g2.map --tech-lef $(HANDOFF_TECH)/lef/sg13g2_tech.lef \
  --interface doc/interface.rst --specification doc/specification.rst
MONITOR_LIB_ARGS = $(foreach corner,slow typ fast,--liberty views/tpmon/tpmon_$(corner).lib)

monitor-views:
	@mkdir -p $(HANDOFF_CHECKS)
	$(MONITOR_VIEWS) --lef views/tpmon/tpmon.lef $(MONITOR_LIB_ARGS) > $(HANDOFF_CHECKS)/monitor_views.rpt; \
	  status=$$?; cat $(HANDOFF_CHECKS)/monitor_views.rpt; exit $$status

# The check must reject an abstract with two data pins swapped, and a slow view whose ready
# rises only 10 ns after its data.
$(HANDOFF_CHECKS)/bad/tpmon_swapped.lef: views/tpmon/tpmon.lef flow/handoff/faults.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) flow/handoff/faults.py swap-pins $< $@ 'temp[3]' 'temp[4]'

$(HANDOFF_CHECKS)/bad/tpmon_slow.lib: views/tpmon/tpmon_slow.lib flow/handoff/faults.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) flow/handoff/faults.py short-window $< $@ 10

monitor-views-bad: $(HANDOFF_CHECKS)/bad/tpmon_swapped.lef $(HANDOFF_CHECKS)/bad/tpmon_slow.lib
	$(call handoff_expect_failure,monitor-views-lef-bad,$(MONITOR_VIEWS) --lef $< $(MONITOR_LIB_ARGS))
	$(call handoff_expect_failure,monitor-views-lib-bad,$(MONITOR_VIEWS) --lef views/tpmon/tpmon.lef \
	  --liberty $(HANDOFF_CHECKS)/bad/tpmon_slow.lib --liberty views/tpmon/tpmon_typ.lib \
	  --liberty views/tpmon/tpmon_fast.lib)
