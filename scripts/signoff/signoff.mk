# Own sign-off checks

own_default_goal := $(.DEFAULT_GOAL)

# Inputs
OWN_DIR = $(CURDIR)/build/owncheck$(GRADE_SUFFIX)
OWN_RESULTS ?= $(FLOW_RESULTS)
FINAL_DEF ?= $(OWN_RESULTS)/6_final.def
FINAL_SPEF ?= $(OWN_RESULTS)/6_final.spef
FINAL_GDS ?= $(OWN_RESULTS)/6_final.gds
FINAL_NETLIST ?= $(OWN_RESULTS)/6_final.v
SCAN_CHAIN_LIST ?= $(OWN_RESULTS)/scan_chains.txt
OWN_PYTHON ?= $(PYTHON_EXE)
# The SRAM whose LEF, Liberty and models the checks read, named to every script through SRAM_NAME
CHECK_SRAM_NAME ?= RM_IHPSG13_2P_256x16_c2_bm_bist
OWN_OPENROAD = SRAM_NAME=$(CHECK_SRAM_NAME) openroad -exit -no_splash -threads 3

# Targets of the specification that sign-off does not measure
CLOCK_INSERTION_LIMIT_NS = 3.0
CLOCK_SKEW_LIMIT_NS = 0.6
SRAM_CLOCK_SLEW_LIMIT_NS = 0.5
# The SRAM clock pins 0.35 ns ahead of the clk_core registers' mean, within 0.1 ns, at the slow corner
SRAM_CLOCK_ADVANCE_NS = 0.35
SRAM_CLOCK_ADVANCE_TOLERANCE_NS = 0.1
# The 160 MHz grade takes the ECO revision's share from the start
HOLD_SHARE_LIMIT_PCT ?= $(if $(GRADE_SUFFIX),8,6)
HOLD_BUFFER_PATTERNS ?= hold*
UTILIZATION_TARGET_PCT = 52

OWN_CHECKS = check-x-reset check-x-reset-netlist check-snapshot-handshake check-window-seeds check-clock-tree \
  check-hold-share check-utilization check-topmetal2 check-scan-shift check-reset-choices check-spare-cells
OWN_TARGETS = own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))
.PHONY: $(OWN_TARGETS)

# Keep each check's exit status through the pipe into its log
$(OWN_TARGETS): SHELL = /bin/bash
$(OWN_TARGETS): .SHELLFLAGS = -o pipefail -c
OWN_QUIET = grep --line-buffered -v '^\[INFO \(ODB\|RCX\)'

# Run every check, each to its end, and fail if one failed
own-checks own-checks-bad:
	@failed=""; \
	for check in $(if $(filter own-checks,$@),$(OWN_CHECKS),$(addsuffix -bad,$(OWN_CHECKS))); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; \
	echo "$@: PASS"

# Choices in front of resets, sets and synchronizers' first registers
# Only the two test_mode bypasses of the reset synchronizers may stand there, in the synthesized netlist and in the
# routed one.
RESET_CHOICES_NETLISTS = $(SYNTH_NETLIST) $(FINAL_NETLIST)

check-reset-choices:
	@for netlist in $(RESET_CHOICES_NETLISTS); do \
	  python3 scripts/signoff/reset_choices.py $$netlist || exit 1; \
	done

# A netlist whose has_cell reset passes a new gate must fail
check-reset-choices-bad:
	@mkdir -p $(OWN_DIR)/reset_choices_bad
	sed -f tests/cases/reset_choices_extra_gate.sed $(SYNTH_NETLIST) > $(OWN_DIR)/reset_choices_bad/netlist.v
	@if python3 scripts/signoff/reset_choices.py $(OWN_DIR)/reset_choices_bad/netlist.v \
	    > $(OWN_DIR)/reset_choices_bad/check.log 2>&1; then \
	  echo "check-reset-choices-bad: FAIL, the extra gate passed"; exit 1; \
	fi
	@grep "NOT ALLOWED\|FAIL" $(OWN_DIR)/reset_choices_bad/check.log
	@echo "check-reset-choices-bad: PASS, the extra gate before a reset was rejected"

# Clock trees at each mode and corner
# The router's SPEF is read where the flow wrote one, and the routed wires are extracted again where it did not.
CLOCK_TREE_RUNS = func-slow func-fast shift-slow shift-fast
clock_tree_variables = CONSTRAINT_GRADE=$(GRADE) INSERTION_LIMIT_NS=$(CLOCK_INSERTION_LIMIT_NS) SKEW_LIMIT_NS=$(CLOCK_SKEW_LIMIT_NS) \
  SRAM_SLEW_LIMIT_NS=$(SRAM_CLOCK_SLEW_LIMIT_NS) SRAM_ADVANCE_NS=$(SRAM_CLOCK_ADVANCE_NS) \
  SRAM_ADVANCE_TOLERANCE_NS=$(SRAM_CLOCK_ADVANCE_TOLERANCE_NS) LAYOUT_SPEF=$(wildcard $(FINAL_SPEF))

check-clock-tree:
	@mkdir -p $(OWN_DIR)/clock_tree
	@failed=""; \
	for run in $(CLOCK_TREE_RUNS); do \
	  MODE=$${run%-*} CORNER=$${run#*-} LAYOUT_DEF=$(FINAL_DEF) EXTRACTED_SPEF=$(OWN_DIR)/clock_tree/$$run.spef \
	    $(clock_tree_variables) \
	    $(OWN_OPENROAD) scripts/signoff/clock_tree.tcl 2>&1 | tee $(OWN_DIR)/clock_tree/$$run.log | $(OWN_QUIET) \
	    || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock_tree: FAIL in$$failed"; exit 1; fi; \
	echo "clock_tree: PASS in $(CLOCK_TREE_RUNS)"

# The final layout with its SRAM clock leaves, or one register leaf, driven by delay cells must fail
check-clock-tree-bad:
	@mkdir -p $(OWN_DIR)/clock_tree_bad
	LAYOUT_DEF=$(FINAL_DEF) EDITED_DEF=$(OWN_DIR)/clock_tree_bad/delay_leaf.def \
	  $(OWN_OPENROAD) tests/cases/clock_tree_delay_leaf.tcl 2>&1 | $(OWN_QUIET)
	@if MODE=func CORNER=slow LAYOUT_DEF=$(OWN_DIR)/clock_tree_bad/delay_leaf.def \
	    EXTRACTED_SPEF=$(OWN_DIR)/clock_tree_bad/delay_leaf.spef $(clock_tree_variables) \
	    $(OWN_OPENROAD) scripts/signoff/clock_tree.tcl > $(OWN_DIR)/clock_tree_bad/check.log 2>&1; then \
	  echo "check-clock-tree-bad: FAIL, the delayed SRAM clock leaves passed"; exit 1; \
	fi
	@grep -A12 "^group\|^tree pins" $(OWN_DIR)/clock_tree_bad/check.log
	@grep "clock_tree func slow: FAIL, [0-9]* targets missed" $(OWN_DIR)/clock_tree_bad/check.log
	@echo "check-clock-tree-bad: PASS, the delayed SRAM clock leaves were rejected"
	LAYOUT_DEF=$(FINAL_DEF) EDITED_DEF=$(OWN_DIR)/clock_tree_bad/register_leaf.def \
	  $(OWN_OPENROAD) tests/cases/clock_tree_register_leaf.tcl 2>&1 | $(OWN_QUIET)
	@if MODE=func CORNER=slow LAYOUT_DEF=$(OWN_DIR)/clock_tree_bad/register_leaf.def \
	    EXTRACTED_SPEF=$(OWN_DIR)/clock_tree_bad/register_leaf.spef $(clock_tree_variables) \
	    $(OWN_OPENROAD) scripts/signoff/clock_tree.tcl > $(OWN_DIR)/clock_tree_bad/register_check.log 2>&1; then \
	  echo "check-clock-tree-bad: FAIL, the delayed register clock leaf passed"; exit 1; \
	fi
	@grep "clk_core register skew [0-9.]* ns over" $(OWN_DIR)/clock_tree_bad/register_check.log
	@echo "check-clock-tree-bad: PASS, the delayed register clock leaf was rejected"

# Hold buffer share
check-hold-share:
	@mkdir -p $(OWN_DIR)
	LAYOUT_DEF=$(FINAL_DEF) HOLD_SHARE_LIMIT_PCT=$(HOLD_SHARE_LIMIT_PCT) HOLD_BUFFER_PATTERNS='$(HOLD_BUFFER_PATTERNS)' \
	  $(OWN_OPENROAD) scripts/signoff/hold_share.tcl 2>&1 | tee $(OWN_DIR)/hold_share.log | $(OWN_QUIET)

check-hold-share-bad:
	@mkdir -p $(OWN_DIR)
	@if LAYOUT_DEF=tests/cases/hold_share_heavy.def HOLD_SHARE_LIMIT_PCT=$(HOLD_SHARE_LIMIT_PCT) \
	    HOLD_BUFFER_PATTERNS='$(HOLD_BUFFER_PATTERNS)' $(OWN_OPENROAD) scripts/signoff/hold_share.tcl \
	    > $(OWN_DIR)/hold_share_bad.log 2>&1; then \
	  echo "check-hold-share-bad: FAIL, hold_share_heavy.def passed"; exit 1; \
	fi
	@grep "^hold_share: FAIL, .* over " $(OWN_DIR)/hold_share_bad.log
	@echo "check-hold-share-bad: PASS, hold_share_heavy.def was rejected"

# Utilization, reported against the figure at RTL freeze
check-utilization:
	@mkdir -p $(OWN_DIR)
	LAYOUT_DEF=$(FINAL_DEF) UTILIZATION_TARGET_PCT=$(UTILIZATION_TARGET_PCT) \
	  $(OWN_OPENROAD) scripts/signoff/utilization.tcl 2>&1 | tee $(OWN_DIR)/utilization.log | $(OWN_QUIET)

check-utilization-bad:
	@mkdir -p $(OWN_DIR)
	@if LAYOUT_DEF=tests/cases/utilization_truncated.def UTILIZATION_TARGET_PCT=$(UTILIZATION_TARGET_PCT) \
	    $(OWN_OPENROAD) scripts/signoff/utilization.tcl > $(OWN_DIR)/utilization_bad.log 2>&1; then \
	  echo "check-utilization-bad: FAIL, utilization_truncated.def passed"; exit 1; \
	fi
	@grep "^utilization: FAIL, DEF not read" $(OWN_DIR)/utilization_bad.log
	@echo "check-utilization-bad: PASS, utilization_truncated.def was rejected"

# Nothing on TopMetal2
check-topmetal2:
	@mkdir -p $(OWN_DIR)
	@test -n "$(OWN_PYTHON)" || { echo "no_topmetal2: FAIL, PYTHON_EXE is not set"; exit 1; }
	$(OWN_PYTHON) scripts/signoff/no_topmetal2.py $(FINAL_GDS) 2>&1 | tee $(OWN_DIR)/no_topmetal2.log

check-topmetal2-bad:
	@mkdir -p $(OWN_DIR)
	@test -n "$(OWN_PYTHON)" || { echo "no_topmetal2: FAIL, PYTHON_EXE is not set"; exit 1; }
	@if $(OWN_PYTHON) scripts/signoff/no_topmetal2.py tests/cases/topmetal2_strap.txt \
	    > $(OWN_DIR)/no_topmetal2_bad.log 2>&1; then \
	  echo "check-topmetal2-bad: FAIL, topmetal2_strap.txt passed"; exit 1; \
	fi
	@grep "^no_topmetal2: FAIL, [0-9]* shapes on TopMetal2" $(OWN_DIR)/no_topmetal2_bad.log
	@echo "check-topmetal2-bad: PASS, topmetal2_strap.txt was rejected"

# Scan chains flushed on the final netlist
check-scan-shift:
	@mkdir -p $(OWN_DIR)
	SRAM_NAME=$(CHECK_SRAM_NAME) tclsh scripts/signoff/scan_shift.tcl $(FINAL_NETLIST) $(SCAN_CHAIN_LIST) \
	  $(OWN_DIR)/scan_shift 2>&1 | tee $(OWN_DIR)/scan_shift.log

check-scan-shift-bad:
	@mkdir -p $(OWN_DIR)
	@if SRAM_NAME=$(CHECK_SRAM_NAME) tclsh scripts/signoff/scan_shift.tcl tests/cases/scan_shift_open_link.v \
	    tests/cases/scan_shift_open_link.txt $(OWN_DIR)/scan_shift_bad > $(OWN_DIR)/scan_shift_bad.log 2>&1; then \
	  echo "check-scan-shift-bad: FAIL, scan_shift_open_link.v passed"; exit 1; \
	fi
	@grep "chain 5, length 2, .* walking one not seen" $(OWN_DIR)/scan_shift_bad.log
	@grep "^scan_shift: FAIL, [0-9]* mismatches" $(OWN_DIR)/scan_shift_bad.log
	@echo "check-scan-shift-bad: PASS, scan_shift_open_link.v was rejected"

.DEFAULT_GOAL := $(own_default_goal)
