# Four-state reset check on Poppy

xcheck_default_goal := $(.DEFAULT_GOAL)

POPPY ?= poppy
XCHECK_DIR = $(CURDIR)/build/owncheck/x_reset
XCHECK_BAD_DIR = $(CURDIR)/build/owncheck/x_reset_bad
XCHECK_BENCH = $(CURDIR)/scripts/signoff/x_after_reset_tb.sv
XCHECK_BAD_PATCH = $(CURDIR)/tests/cases/x_reset_bvalid_unreset.patch
XCHECK_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The kit's cell and SRAM models, read as libraries
XCHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODEL_FILES = \
  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
XCHECK_MODELS = $(addprefix -v ,$(XCHECK_MODEL_FILES))

# Run the bench in four states from X on the sources $(1) with the options $(2), log in $(3), fail as $(4)
define xcheck_run
	cd $(3) && $(POPPY) sim -DFUNCTIONAL $(2) $(1) $(XCHECK_BENCH) $(XCHECK_MODELS) \
	  --top x_after_reset_tb --seed 1 --threads 1 > sim.log 2>&1; \
	  status=$$?; cat sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^x_after_reset: PASS" sim.log; then \
	    echo "$(4): FAIL (simulator exit $$status, see $(3)/sim.log)"; exit 1; \
	  fi
endef

.PHONY: check-x-reset check-x-reset-bad
check-x-reset:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	$(call xcheck_run,$(addprefix $(CURDIR)/,$(XCHECK_RTL)),,$(XCHECK_DIR),check-x-reset)
	@echo "check-x-reset: PASS"

# The RTL with cfg_bvalid off the reset must fail
check-x-reset-bad:
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)
	cp -r rtl $(XCHECK_BAD_DIR)/rtl
	patch -p1 -d $(XCHECK_BAD_DIR) < $(XCHECK_BAD_PATCH)
	@if ( $(call xcheck_run,$(addprefix $(XCHECK_BAD_DIR)/,$(XCHECK_RTL)),,$(XCHECK_BAD_DIR),check-x-reset-bad) ) \
	    > $(XCHECK_BAD_DIR)/check.log 2>&1; then \
	  cat $(XCHECK_BAD_DIR)/check.log; \
	  echo "check-x-reset-bad: FAIL, the RTL without the cfg_bvalid reset passed"; exit 1; \
	fi
	@grep -m 3 "cfg_bvalid is x" $(XCHECK_BAD_DIR)/sim.log
	@grep -m 1 "^x_after_reset: FAIL\|FAIL, [0-9]* unknown" $(XCHECK_BAD_DIR)/sim.log
	@echo "check-x-reset-bad: PASS, the RTL without the cfg_bvalid reset was rejected"

# Routed netlist of the revision whose results hold FINAL_NETLIST, with a folder for each revision
# The cells run in zero delay with their specify blocks off (-nospecify). Poppy passed a scan flush of the routed
# netlist in that mode with no bit lost behind the clock tree, so Q needs no delay here, unlike in Icarus.
XCHECK_NETLIST = $(abspath $(FINAL_NETLIST))
XCHECK_REVISION = $(notdir $(patsubst %/,%,$(dir $(XCHECK_NETLIST))))
XCHECK_NETLIST_DIR = $(CURDIR)/build/owncheck/x_reset_netlist_$(XCHECK_REVISION)
XCHECK_NETLIST_BAD_DIR = $(CURDIR)/build/owncheck/x_reset_netlist_bad
XCHECK_GATE_OPTIONS = --timescale 1ns/1ps -nospecify
XCHECK_CELL_LEF = $(XCHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
XCHECK_UNKNOWN_CELL = $(CURDIR)/tests/cases/x_reset_netlist_unknown_cell.v
XCHECK_UNRESET_NETLIST = $(XCHECK_NETLIST_BAD_DIR)/6_final_unreset.v

# Write the empty modules of the physical-only cells of netlist $(1) into folder $(2)
xcheck_stubs = tclsh scripts/signoff/netlist_models.tcl $(1) $(2)/physical_only_stubs.v $(XCHECK_CELL_LEF) \
  $(XCHECK_MODEL_FILES)

.PHONY: check-x-reset-netlist check-x-reset-netlist-bad
check-x-reset-netlist:
	rm -rf $(XCHECK_NETLIST_DIR)
	mkdir -p $(XCHECK_NETLIST_DIR)
	$(call xcheck_stubs,$(XCHECK_NETLIST),$(XCHECK_NETLIST_DIR))
	$(call xcheck_run,$(XCHECK_NETLIST) $(XCHECK_NETLIST_DIR)/physical_only_stubs.v,$(XCHECK_GATE_OPTIONS),\
	  $(XCHECK_NETLIST_DIR),check-x-reset-netlist)
	@echo "check-x-reset-netlist: PASS on $(XCHECK_NETLIST)"

# A netlist with an unmodelled cell, and the routed netlist with the cfg_bvalid register off the reset, must fail
check-x-reset-netlist-bad:
	rm -rf $(XCHECK_NETLIST_BAD_DIR)
	mkdir -p $(XCHECK_NETLIST_BAD_DIR)
	@if $(call xcheck_stubs,$(XCHECK_UNKNOWN_CELL),$(XCHECK_NETLIST_BAD_DIR)) \
	    > $(XCHECK_NETLIST_BAD_DIR)/unknown_cell.log 2>&1; then \
	  cat $(XCHECK_NETLIST_BAD_DIR)/unknown_cell.log; \
	  echo "check-x-reset-netlist-bad: FAIL, x_reset_netlist_unknown_cell.v passed"; exit 1; \
	fi
	@grep "^netlist_models: FAIL, no model for sg13g2_dfrbpq_4" $(XCHECK_NETLIST_BAD_DIR)/unknown_cell.log
	tclsh tests/cases/x_reset_netlist_unreset.tcl $(XCHECK_NETLIST) $(XCHECK_UNRESET_NETLIST) cfg_bvalid
	$(call xcheck_stubs,$(XCHECK_UNRESET_NETLIST),$(XCHECK_NETLIST_BAD_DIR))
	@if ( $(call xcheck_run,$(XCHECK_UNRESET_NETLIST) $(XCHECK_NETLIST_BAD_DIR)/physical_only_stubs.v,\
	    $(XCHECK_GATE_OPTIONS),$(XCHECK_NETLIST_BAD_DIR),check-x-reset-netlist-bad) ) \
	    > $(XCHECK_NETLIST_BAD_DIR)/check.log 2>&1; then \
	  cat $(XCHECK_NETLIST_BAD_DIR)/check.log; \
	  echo "check-x-reset-netlist-bad: FAIL, the netlist without the cfg_bvalid reset passed"; exit 1; \
	fi
	@grep -m 3 "cfg_bvalid is x" $(XCHECK_NETLIST_BAD_DIR)/sim.log
	@grep -m 1 "x_after_reset: FAIL, [0-9]* unknown" $(XCHECK_NETLIST_BAD_DIR)/sim.log
	@echo "check-x-reset-netlist-bad: PASS, the routed netlist without the cfg_bvalid reset was rejected"

.DEFAULT_GOAL := $(xcheck_default_goal)
