# GENERATED DOCUMENTS
# The pad list and the board timing sheet are written from one routed build and its sign-off
# runs at both speed grades, so that they can be written again from the final build. Logs and
# bad inputs go to $(BUILD)/docs. PADS_OUT and BOARD_TIMING_OUT write the documents elsewhere,
# to try the generators without touching doc/.
TOP ?= chervil_ctp
BUILD ?= build
RUN_NAME ?= $(notdir $(BUILD))
DOCS_DIR = $(BUILD)/docs
DOCS_DEF ?= $(BUILD)/route/$(TOP).def
DOCS_SIGNOFF ?= $(BUILD)/signoff/full
DOCS_SIGNOFF_160 ?= $(BUILD)/signoff/full_160
BOARD_LAYOUT ?= $(DOCS_SIGNOFF)/layout/final.def
PADS_OUT ?= doc/pads.rst
BOARD_TIMING_OUT ?= doc/board_timing.rst
SCAN_TRACE ?= $(BUILD)/checks/scan_shift/trace.rpt
DOCS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

PADS_COMMAND = make pads-doc BUILD=$(BUILD)$(if $(filter command line,$(origin DOCS_DEF)), DOCS_DEF=$(DOCS_DEF))
PAD_LIST = python3 flow/pad_list.py --pad-order flow/pads.tcl --command '$(PADS_COMMAND)' \
  --lef $(DOCS_PLATFORM)/lef/sg13g2_io.lef --lef $(DOCS_PLATFORM)/lef/bondpad_70x70.lef \
  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  --liberty views/tpmon/tpmon_typ.lib
BOARD_TIMING = python3 flow/board_timing.py --build $(BUILD) --run $(RUN_NAME) --scan-trace $(SCAN_TRACE) \
  --layout $(BOARD_LAYOUT) --doc doc/board_timing.rst
BOARD_GRADE_137 = --grade 137.5 $(DOCS_SIGNOFF) signoff/$(TOP).limits.toml
BOARD_GRADE_160 = --grade 160 $(DOCS_SIGNOFF_160) signoff/$(TOP)_160.limits.toml

.PHONY: docs docs-bad pads-doc pads-doc-bad board-timing-doc board-timing-doc-bad

docs: pads-doc board-timing-doc
docs-bad: pads-doc-bad board-timing-doc-bad

# Runs a generator on a bad input and passes only when it failed for the reason given.
define expect_rejection
	@mkdir -p $(DOCS_DIR)/bad
	@if $(1) > $(DOCS_DIR)/bad/$(2).log 2>&1; then \
	  cat $(DOCS_DIR)/bad/$(2).log; echo "$(2): the generator accepted a bad input"; exit 1; \
	elif grep -q -- '$(3)' $(DOCS_DIR)/bad/$(2).log; then \
	  grep -- '$(3)' $(DOCS_DIR)/bad/$(2).log; echo "$(2): the generator rejected the bad input, as it must"; \
	else cat $(DOCS_DIR)/bad/$(2).log; echo "$(2): the generator failed for another reason"; exit 1; fi
endef

# PAD LIST
pads-doc:
	@mkdir -p $(DOCS_DIR)
	@test -f $(DOCS_DEF) || { echo "pads-doc: no $(DOCS_DEF)"; exit 1; }
	$(PAD_LIST) --def $(DOCS_DEF) --out $(PADS_OUT)

# A routed DEF with one output pad taken out of the ring. No target here names a file that
# the flow can make, because make would then rebuild the layout of $(BUILD) from the
# working tree before the document is written.
pads-doc-bad:
	@mkdir -p $(DOCS_DIR)/bad
	@test -f $(DOCS_DEF) || { echo "pads-doc-bad: no $(DOCS_DEF)"; exit 1; }
	grep -v '^    - u_pad_out_data_3 ' $(DOCS_DEF) > $(DOCS_DIR)/bad/missing_pad.def
	$(call expect_rejection,$(PAD_LIST) --def $(DOCS_DIR)/bad/missing_pad.def --out $(DOCS_DIR)/bad/pads.rst,pads-doc-bad,u_pad_out_data_3: in the east pad order but not placed)

# BOARD TIMING
# Each table is given once where both grades agree, with the rows that differ given for each
# grade. The power and IR drop come from each grade's own run, since the workload is
# simulated at the grade's period.
board-timing-doc:
	@mkdir -p $(DOCS_DIR)
	@for run in $(DOCS_SIGNOFF) $(DOCS_SIGNOFF_160); do \
	  test -d $$run || { echo "board-timing-doc: no $$run"; exit 1; }; done
	$(BOARD_TIMING) $(BOARD_GRADE_137) $(BOARD_GRADE_160) --out $(BOARD_TIMING_OUT)

# A copy of the 160 MHz sign-off folder, made of links, whose fast func timing has lost its
# output hold slacks.
BAD_SIGNOFF = $(DOCS_DIR)/bad/signoff_160
BAD_FAST = $(firstword $(wildcard $(DOCS_SIGNOFF_160)/timing/func/fast_*))

board-timing-doc-bad:
	@test -n "$(BAD_FAST)" || { echo "board-timing-doc-bad: no fast corner in $(DOCS_SIGNOFF_160)/timing/func"; exit 1; }
	rm -rf $(BAD_SIGNOFF)
	mkdir -p $(BAD_SIGNOFF)
	for entry in $(abspath $(DOCS_SIGNOFF_160))/*; do ln -s $$entry $(BAD_SIGNOFF)/; done
	rm $(BAD_SIGNOFF)/timing
	cp -rs $(abspath $(DOCS_SIGNOFF_160))/timing $(BAD_SIGNOFF)/timing
	rm $(BAD_SIGNOFF)/timing/func/$(notdir $(BAD_FAST))/sta.tsv
	grep -v 'output hold' $(BAD_FAST)/sta.tsv > $(BAD_SIGNOFF)/timing/func/$(notdir $(BAD_FAST))/sta.tsv
	$(call expect_rejection,$(BOARD_TIMING) $(BOARD_GRADE_137) --grade 160 $(BAD_SIGNOFF) signoff/$(TOP)_160.limits.toml \
	  --out $(DOCS_DIR)/bad/board_timing.rst,board-timing-doc-bad,no output hold slack at the output link)
