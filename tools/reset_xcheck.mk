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
XCHECK_MODELS = \
  -v $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  -v $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Run the bench in four states from X on the RTL in $(1), log in $(2)
define xcheck_run
	cd $(2) && $(POPPY) sim -DFUNCTIONAL $(addprefix $(1)/,$(XCHECK_RTL)) $(XCHECK_BENCH) $(XCHECK_MODELS) \
	  --top x_after_reset_tb --seed 1 --threads 1 > sim.log 2>&1; \
	  status=$$?; cat sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^x_after_reset: PASS" sim.log; then \
	    echo "check-x-reset: FAIL (simulator exit $$status, see $(2)/sim.log)"; exit 1; \
	  fi
endef

.PHONY: check-x-reset check-x-reset-bad
check-x-reset:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	$(call xcheck_run,$(CURDIR),$(XCHECK_DIR))
	@echo "check-x-reset: PASS"

# The RTL with cfg_bvalid off the reset must fail
check-x-reset-bad:
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)
	cp -r rtl $(XCHECK_BAD_DIR)/rtl
	patch -p1 -d $(XCHECK_BAD_DIR) < $(XCHECK_BAD_PATCH)
	@if ( $(call xcheck_run,$(XCHECK_BAD_DIR),$(XCHECK_BAD_DIR)) ) > $(XCHECK_BAD_DIR)/check.log 2>&1; then \
	  cat $(XCHECK_BAD_DIR)/check.log; \
	  echo "check-x-reset-bad: FAIL, the RTL without the cfg_bvalid reset passed"; exit 1; \
	fi
	@grep "cfg_bvalid is x" $(XCHECK_BAD_DIR)/sim.log | head -3
	@grep "^x_after_reset: FAIL\|FAIL, [0-9]* unknown" $(XCHECK_BAD_DIR)/sim.log | head -1
	@echo "check-x-reset-bad: PASS, the RTL without the cfg_bvalid reset was rejected"

.DEFAULT_GOAL := $(xcheck_default_goal)
