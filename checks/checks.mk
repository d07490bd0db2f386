CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
include tools/checks_tools.mk

# PROJECT CHECKS
# Each check reads the routed database of $(BUILD) and writes under $(BUILD)/checks. A missing
# input fails the check, and no check rebuilds the layout.
CHECKS_DIR := $(BUILD)/checks
CHECK_DEF ?= $(ROUTE_DIR)/$(TOP).def
CHECK_OPENROAD = openroad -no_splash -threads 4 -exit
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAMS := 2P_256x32 1P_256x16 1P_256x32 1P_256x64
BAD_INPUTS = python3 tests/cases/bad_inputs.py
define need
	@test -f $(1) || { echo "$(2): no $(1)"; exit 1; }
endef

.PHONY: checks checks-bad scan-shift scan-shift-bad four-state four-state-bad monitor-skew \
  monitor-skew-bad analog-supply analog-supply-bad utilization utilization-bad bench-bound bench-bound-bad \
  reset-depth reset-depth-bad

checks: scan-shift four-state monitor-skew analog-supply utilization bench-bound reset-depth
checks-bad: scan-shift-bad four-state-bad monitor-skew-bad analog-supply-bad utilization-bad bench-bound-bad \
  reset-depth-bad

# Runs a check on a bad input and passes only when the check ran and judged it a failure.
define expect_failure
	@if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $(1) $(2) > $(CHECKS_DIR)/$(1)-bad.log 2>&1; then \
	  tail -3 $(CHECKS_DIR)/$(1)-bad.log; echo "$(1)-bad: the check passed a bad input"; exit 1; \
	elif grep -E '^[a-z_]+: .*FAIL$$' $(CHECKS_DIR)/$(1)-bad.log; then \
	  echo "$(1)-bad: the check failed on the bad input, as it must"; \
	else tail -5 $(CHECKS_DIR)/$(1)-bad.log; echo "$(1)-bad: the check did not run"; exit 1; fi
endef

# SCAN SHIFT
# Cell models come from the Liberty functions, but for the clock gate, the lockup latch and
# the pads, which checks/scan_shift/cells.v models. Macros are empty boxes, since no chain
# passes through them.
SCAN_DIR = $(CHECKS_DIR)/scan_shift
SCAN_NETLIST ?= $(SCAN_DIR)/routed.v

CELL_MODELS = read_liberty -ignore_miss_func -ignore_miss_data_latch \
  $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  delete sg13g2_dll* sg13g2_dlh*; write_verilog -noattr $(CHECKS_DIR)/cells/liberty.v; design -reset; \
  read_liberty -lib $(foreach sram,$(CHECK_SRAMS),$(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_$(sram)_c2_bm_bist_typ_1p20V_25C.lib) \
  views/tpmon/tpmon_typ.lib; write_verilog -noattr -blackboxes $(CHECKS_DIR)/cells/macros.v

$(CHECKS_DIR)/cells/liberty.v: checks/checks.mk
	@mkdir -p $(@D)
	yosys -q -p '$(CELL_MODELS)' > $(@D)/yosys.log 2>&1 || { tail -5 $(@D)/yosys.log; exit 1; }

scan-shift: $(CHECKS_DIR)/cells/liberty.v
	@mkdir -p $(SCAN_DIR)
	$(call need,$(CHECK_DEF),scan_shift)
	@if [ "$(SCAN_NETLIST)" = "$(SCAN_DIR)/routed.v" ]; then \
	  DEF=$(CHECK_DEF) OUT=$(SCAN_NETLIST) $(CHECK_OPENROAD) checks/scan_shift/netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/netlist.log; exit 1; }; fi
	python3 checks/scan_shift/trace_chains.py $(SCAN_NETLIST) --include $(SCAN_DIR)/chains.svh | tee $(SCAN_DIR)/trace.rpt
	cd $(SCAN_DIR) && $(CHECK_SIM) --top scan_shift_tb +incdir+. $(CURDIR)/checks/scan_shift/scan_shift_tb.sv \
	  $(CURDIR)/checks/scan_shift/cells.v $(CURDIR)/$(CHECKS_DIR)/cells/liberty.v $(CURDIR)/$(CHECKS_DIR)/cells/macros.v \
	  $(abspath $(SCAN_NETLIST)) > simulation.log 2>&1; status=$$?; \
	  grep -E '^(mismatch|scan_shift):' simulation.log; \
	  grep -q '^scan_shift: .* PASS$$' simulation.log && exit $$status || exit 1

$(CHECKS_DIR)/bad/broken_chain.v: tests/cases/bad_inputs.py
	@mkdir -p $(@D)
	$(call need,$(SCAN_DIR)/routed.v,scan_shift_bad)
	$(BAD_INPUTS) broken-chain $(SCAN_DIR)/routed.v $@

scan-shift-bad: $(CHECKS_DIR)/bad/broken_chain.v
	$(call expect_failure,scan-shift,SCAN_NETLIST=$(CHECKS_DIR)/bad/broken_chain.v SCAN_DIR=$(CHECKS_DIR)/bad/scan_shift)

# FOUR-STATE RESET
FOUR_STATE_DIR = $(CHECKS_DIR)/four_state
FOUR_STATE_RTL ?= rtl
FOUR_STATE_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_$(sram)_c2_bm_bist.v)

four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	cd $(FOUR_STATE_DIR) && $(CHECK_SIM) --top four_state_tb $(CURDIR)/tb/ctp_tb_monitor_pkg.sv \
	  $(CURDIR)/views/tpmon/tpmon_model.sv $(abspath $(filter-out %/tpmon.sv,$(wildcard $(FOUR_STATE_RTL)/*.sv))) \
	  $(CURDIR)/checks/four_state/four_state_tb.sv $(addprefix -v ,$(FOUR_STATE_MODELS)) > simulation.log 2>&1; status=$$?; \
	  grep -E '^(unknown|four_state):' simulation.log; \
	  grep -q '^four_state: .* PASS$$' simulation.log && exit $$status || { tail -3 simulation.log; exit 1; }

four-state-bad: tests/cases/bad_inputs.py
	@mkdir -p $(CHECKS_DIR)/bad
	$(BAD_INPUTS) missing-reset rtl $(CHECKS_DIR)/bad/rtl
	$(call expect_failure,four-state,FOUR_STATE_RTL=$(CHECKS_DIR)/bad/rtl FOUR_STATE_DIR=$(CHECKS_DIR)/bad/four_state)

# BOUND CHECKERS
# Sign-off's bench runs once more with checkers bound into the output FIFO's read side. They
# time the data register and the alive flag after a reset, which no pin shows in a zero-delay
# simulation, and sign-off's own bench may not hold them because they reach inside the design.
# The bad inputs put back the two mutants of sign-off's draw that they answer.
BOUND_DIR = $(CHECKS_DIR)/bench_bound
BOUND_RTL ?= rtl
BOUND_TESTS ?=
BOUND_MUTANTS = data_gate_clock alive_sync_reset

bench-bound:
	@rm -rf $(BOUND_DIR) && mkdir -p $(BOUND_DIR)
	$(call SWEEP_BUILD,ctp_tb,$(BOUND_DIR)/obj) -Imodel -Itb -I$(BOUND_RTL) model/ctp_model_pkg.sv \
	  tb/ctp_tb_monitor_pkg.sv tb/ctp_tb_pkg.sv views/tpmon/tpmon_model.sv $(addprefix -v ,$(FOUR_STATE_MODELS)) \
	  $(filter-out %/tpmon.sv,$(sort $(wildcard $(BOUND_RTL)/*.sv))) tb/ctp_tb_bind.sv tb/ctp_tb.sv \
	  > $(BOUND_DIR)/build.log 2>&1 || { tail -20 $(BOUND_DIR)/build.log; echo "bench_bound: no bench built: FAIL"; exit 1; }
	python3 tb/sweep.py --bench $(BOUND_DIR)/obj/bench --out $(BOUND_DIR)/runs --seeds 1:1 --jobs 4 \
	  $(if $(BOUND_TESTS),--tests $(BOUND_TESTS))

# Each mutant alone, in the run that resets the output link at four offsets. The patch is
# applied from inside the copy, because patch refuses an output path through a symbolic
# link, as a build folder often is.
bench-bound-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@for mutant in $(BOUND_MUTANTS); do \
	  rm -rf $(CHECKS_DIR)/bad/rtl_$$mutant && cp -r rtl $(CHECKS_DIR)/bad/rtl_$$mutant && \
	  (cd $(CHECKS_DIR)/bad/rtl_$$mutant && patch -s -p1 < $(CURDIR)/tests/mutants/$$mutant.patch) \
	  || exit 1; done
	$(call expect_failure,bench-bound,BOUND_RTL=$(CHECKS_DIR)/bad/rtl_data_gate_clock \
	  BOUND_DIR=$(CHECKS_DIR)/bad/bench_bound_data_gate_clock BOUND_TESTS=dr08_soft_resets)
	$(call expect_failure,bench-bound,BOUND_RTL=$(CHECKS_DIR)/bad/rtl_alive_sync_reset \
	  BOUND_DIR=$(CHECKS_DIR)/bad/bench_bound_alive_sync_reset BOUND_TESTS=dr08_soft_resets)

# MONITOR SKEW
# The skew is the difference of two arrivals in one session, so neither the grade's period
# nor its crossing bound enters it, and the 5 ns limit holds at both grades. The check reads
# the 160 MHz grade file, as the flow does. SIGNOFF_SPEF names the parasitics folder of that
# grade's sign-off run where one exists.
MONITOR_DIR = $(CHECKS_DIR)/monitor_skew
MONITOR_GRADE ?= 160
MONITOR_RUN = $(BUILD)/signoff/$(if $(filter 137,$(MONITOR_GRADE)),full,full_$(MONITOR_GRADE))
SIGNOFF_SPEF ?= $(wildcard $(MONITOR_RUN)/parasitics)

monitor-skew:
	@mkdir -p $(MONITOR_DIR)
	$(call need,$(CHECK_DEF),monitor_skew)
	$(call need,constraints/grade_$(MONITOR_GRADE).sdc,monitor_skew)
	DEF=$(CHECK_DEF) OUT_DIR=$(MONITOR_DIR) SPEF_DIR=$(SIGNOFF_SPEF) GRADE_SDC=constraints/grade_$(MONITOR_GRADE).sdc \
	  $(CHECK_OPENROAD) checks/monitor_skew.tcl \
	  > $(MONITOR_DIR)/monitor_skew.log 2>&1; status=$$?; \
	  grep -E '^monitor_skew:|^Error' $(MONITOR_DIR)/monitor_skew.log; \
	  grep -q '^monitor_skew: worst.* PASS$$' $(MONITOR_DIR)/monitor_skew.log && exit $$status || exit 1

$(CHECKS_DIR)/bad/late_monitor_bit.def: tests/cases/late_monitor_bit.tcl
	@mkdir -p $(@D)
	$(call need,$(CHECK_DEF),monitor_skew_bad)
	DEF=$(CHECK_DEF) OUT=$@ $(CHECK_OPENROAD) tests/cases/late_monitor_bit.tcl > $(@D)/late_monitor_bit.log 2>&1 \
	  || { tail -5 $(@D)/late_monitor_bit.log; exit 1; }

monitor-skew-bad: $(CHECKS_DIR)/bad/late_monitor_bit.def
	$(call expect_failure,monitor-skew,CHECK_DEF=$< MONITOR_DIR=$(CHECKS_DIR)/bad/monitor_skew SIGNOFF_SPEF=)

# ANALOG SUPPLY
ANALOG_DIR = $(CHECKS_DIR)/analog_supply

analog-supply:
	@mkdir -p $(ANALOG_DIR)
	$(call need,$(CHECK_DEF),analog_supply)
	DEF=$(CHECK_DEF) OUT_DIR=$(ANALOG_DIR) $(CHECK_OPENROAD) checks/analog_supply.tcl > $(ANALOG_DIR)/analog_supply.log 2>&1; \
	  status=$$?; cat $(ANALOG_DIR)/analog_supply.rpt 2>/dev/null; grep -E '^analog_supply:|^Error' $(ANALOG_DIR)/analog_supply.log; \
	  grep -q '^analog_supply: .* PASS$$' $(ANALOG_DIR)/analog_supply.log && exit $$status || exit 1

$(CHECKS_DIR)/bad/avdd_on_vdd.def: tests/cases/bad_inputs.py
	@mkdir -p $(@D)
	$(call need,$(CHECK_DEF),analog_supply_bad)
	$(BAD_INPUTS) avdd-on-vdd $(CHECK_DEF) $@

analog-supply-bad: $(CHECKS_DIR)/bad/avdd_on_vdd.def
	$(call expect_failure,analog-supply,CHECK_DEF=$< ANALOG_DIR=$(CHECKS_DIR)/bad/analog_supply)

# UTILIZATION AND CLOCKS
CLOCK_REPORT ?= $(ROUTE_DIR)/clocks.rpt

utilization:
	@mkdir -p $(CHECKS_DIR)
	$(call need,$(CHECK_DEF),utilization)
	$(call need,$(CLOCK_REPORT),utilization)
	@DEF=$(CHECK_DEF) CLOCK_REPORT=$(CLOCK_REPORT) $(CHECK_OPENROAD) checks/utilization.tcl \
	  > $(CHECKS_DIR)/utilization.log 2>&1; status=$$?; grep -v '^\[INFO' $(CHECKS_DIR)/utilization.log; \
	  grep -q '^utilization: .* PASS$$' $(CHECKS_DIR)/utilization.log && exit $$status || exit 1

$(CHECKS_DIR)/bad/shrunk_core.def: tests/cases/bad_inputs.py
	@mkdir -p $(@D)
	$(call need,$(CHECK_DEF),utilization_bad)
	$(BAD_INPUTS) shrunk-core $(CHECK_DEF) $@

utilization-bad: $(CHECKS_DIR)/bad/shrunk_core.def
	$(call expect_failure,utilization,CHECK_DEF=$<)

# RESET DEPTH
# Reads the synthesized netlist rather than the routed database, since the depth is set by the RTL.
# The bad input takes the estimator's stage out of its region, so that region is cleared straight
# from the synchronizer, one register shallower than the others.
RESET_DEPTH_NETLIST ?= $(BUILD)/synth/$(TOP).v

reset-depth:
	@mkdir -p $(CHECKS_DIR)
	$(call need,$(RESET_DEPTH_NETLIST),reset_depth)
	python3 checks/reset_depth.py $(RESET_DEPTH_NETLIST) --report $(CHECKS_DIR)/reset_depth.tsv

$(CHECKS_DIR)/bad/shallow_region.v: $(BUILD)/synth/$(TOP).v
	@mkdir -p $(@D)
	sed 's/\.A0(\\u_rst_core_pipe_estimate\.stage_reg )/.A0(\\u_rst_core_pipe.stage2_reg )/' $< > $@
	@test $$(grep -c 'A0(\\u_rst_core_pipe\.stage2_reg )' $@) -eq 2 || { echo "reset_depth_bad: no estimator stage to move"; rm -f $@; exit 1; }

reset-depth-bad: $(CHECKS_DIR)/bad/shallow_region.v
	$(call expect_failure,reset-depth,RESET_DEPTH_NETLIST=$< CHECKS_DIR=$(CHECKS_DIR)/bad)
