# Own checks of the deeper-memory derivative

w128_checks_default_goal := $(.DEFAULT_GOAL)

W128_OWN_CHECKS = check-x-reset-netlist check-clock-tree check-hold-share check-utilization check-topmetal2 \
  check-scan-shift check-reset-choices check-spare-cells
W128_SRAM = RM_IHPSG13_2P_512x16_c2_bm_bist
W128_SRAM_SIZE_UM = 402.61 219.77
W128_FLOW_CONFIG = w128/flow/config.mk
W128_RESULTS = $(CURDIR)/build/orfs_w128/results/ihp-sg13g2/scan_integrator/base

# Print one setting of the derivative's layout as make evaluates it, with the include of flow/config.mk
w128_setting = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(W128_FLOW_CONFIG) \
  --eval 'print-%: ; @echo $$($$*)' print-$(1))

# Settings of the own checks for the derivative
# It takes the ECO revision's hold buffer share from the start and its utilization at RTL freeze is 52%. Its SRAM
# clock pins are held to its own advance, and their slew to 0.25 ns at the slow corner where the released layouts
# keep 0.5 ns, since the read data of the 512x16 meets its budget only at a leaf slew near 0.2 ns (design review,
# row W3). The tree is judged with the 137.5 MHz constraints, whose clock-path limit it shares.
ifeq ($(GRADE),w128)
CHECK_SRAM_NAME = $(W128_SRAM)
HOLD_SHARE_LIMIT_PCT = 8
UTILIZATION_TARGET_PCT = 52
CLOCK_INSERTION_LIMIT_NS = 3.0
CLOCK_SKEW_LIMIT_NS = 0.6
SRAM_CLOCK_SLEW_LIMIT_NS = 0.25
SRAM_CLOCK_ADVANCE_NS = 0.35
SRAM_CLOCK_ADVANCE_TOLERANCE_NS = 0.1
clock_tree_variables = CONSTRAINT_GRADE=137 INSERTION_LIMIT_NS=$(CLOCK_INSERTION_LIMIT_NS) \
  SKEW_LIMIT_NS=$(CLOCK_SKEW_LIMIT_NS) SRAM_SLEW_LIMIT_NS=$(SRAM_CLOCK_SLEW_LIMIT_NS) \
  SRAM_ADVANCE_NS=$(SRAM_CLOCK_ADVANCE_NS) SRAM_ADVANCE_TOLERANCE_NS=$(SRAM_CLOCK_ADVANCE_TOLERANCE_NS) \
  LAYOUT_SPEF=$(wildcard $(FINAL_SPEF))
SPARE_TILE_UM = $(call w128_setting,SPARE_TILE_UM)
SPARE_MACRO_HALO_UM = $(call w128_setting,MACRO_HALO)
# The tile rule puts a group in each of about 119 tiles of the larger channels and spine, against 72 in the base:
# with the 17 bank and port groups, about 16,300 um2 of 576,000 um2 of cells, 2.8%
SPARE_AREA_SHARE = 2.0 3.5
endif

# Own checks of the derivative, and each on its bad input with its settings
.PHONY: w128-checks w128-checks-bad rtl-checks-w128
w128-checks w128-checks-bad:
	$(if $(filter w128,$(GRADE)),,$(error $@ is a target of GRADE=w128))
	@failed=""; \
	for check in $(if $(filter w128-checks,$@),$(W128_OWN_CHECKS),$(addsuffix -bad,$(W128_OWN_CHECKS))); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; \
	echo "$@: PASS"

# The RTL checks and their bad inputs on the derivative's RTL copies
rtl-checks-w128: SHELL = /bin/bash
rtl-checks-w128:
	$(if $(filter w128,$(GRADE)),,$(error $@ is a target of GRADE=w128))
	$(call rtl_checks,w128,$(CURDIR)/build/owncheck_w128/rtl_checks,the w128 RTL)

# Floorplan and pin checks
# The floorplan check of the base reads a placed DEF only, since on a routed one it counts the fillers into the
# utilization. The derivative's own check reads both. Both read the settings as make evaluates the derivative's
# layout settings, which include flow/config.mk.
W128_PLACED_DEF ?= $(W128_RESULTS)/3_5_place_dp.def
W128_ROUTED_DEF ?= $(W128_RESULTS)/6_final.def
W128_FLOORPLAN_DEFS ?= $(W128_PLACED_DEF) $(W128_ROUTED_DEF)
W128_FLOORPLAN_DIR = $(CURDIR)/build/owncheck_w128/floorplan
W128_SETTINGS_FILE = $(W128_FLOORPLAN_DIR)/settings.mk
W128_CHECK_SETTINGS = DIE_AREA CORE_AREA UTILIZATION MACRO_HALO MAX_ROUTING_LAYER SRAM_NAME
W128_BASE_PIN_ORDER = compact/base_pin_order.txt

w128_floorplan = $(PYTHON) scripts/check_w128_floorplan.py $(1) --settings $(W128_SETTINGS_FILE) \
  --sram-size $(W128_SRAM_SIZE_UM) --base-pin-order $(W128_BASE_PIN_ORDER)

.PHONY: w128-check-settings check-floorplan-w128 check-floorplan-w128-bad
w128-check-settings:
	@mkdir -p $(W128_FLOORPLAN_DIR)
	@for def in $(W128_FLOORPLAN_DEFS); do \
	  test -f $$def || { echo "$$def is missing: make GRADE=w128 flow-place, or flow-final for the routed DEF"; \
	    exit 1; }; \
	done
	MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(W128_FLOW_CONFIG) --eval 'print-%: ; @echo "$$* = $$($$*)"' \
	  $(addprefix print-,$(W128_CHECK_SETTINGS)) > $(W128_SETTINGS_FILE)
	@awk 'NF < 3 { print "$(W128_SETTINGS_FILE): " $$1 " is not set"; unset = 1 } END { exit unset }' \
	  $(W128_SETTINGS_FILE)
	@grep -qx "SRAM_NAME = $(W128_SRAM)" $(W128_SETTINGS_FILE) || \
	  { echo "$(W128_FLOW_CONFIG) does not name $(W128_SRAM)"; exit 1; }
	@cat $(W128_SETTINGS_FILE)

check-floorplan-w128: w128-check-settings
	SRAM_NAME=$(W128_SRAM) FLOW_CONFIG=$(W128_SETTINGS_FILE) LAYOUT_DEF=$(W128_PLACED_DEF) \
	  openroad -exit -no_splash -threads 3 scripts/check_floorplan.tcl
	@for def in $(W128_FLOORPLAN_DEFS); do \
	  $(call w128_floorplan,$$def) || exit 1; \
	done
	@echo "check-floorplan-w128: PASS, floorplan of $(notdir $(W128_PLACED_DEF)), pins and SRAMs of" \
	  "$(notdir $(W128_FLOORPLAN_DEFS))"

# A west pin moved one track and an SRAM moved onto the cell_ pin band must fail, the moved pin on its position
# alone
W128_BAD_DEF ?= $(lastword $(W128_FLOORPLAN_DEFS))
w128_case = $(PYTHON) tests/cases/w128_floorplan_case.py

check-floorplan-w128-bad: w128-check-settings
	@echo "Checking that a copy of $(notdir $(W128_BAD_DEF)) with hist_dwell[4] one track north is rejected"
	$(w128_case) moved-pin $(W128_BAD_DEF) $(W128_FLOORPLAN_DIR)/moved_pin.def --pin 'hist_dwell[4]'
	@if $(call w128_floorplan,$(W128_FLOORPLAN_DIR)/moved_pin.def) > $(W128_FLOORPLAN_DIR)/moved_pin.log 2>&1; then \
	  echo "check-floorplan-w128-bad: FAIL, the moved pin passed"; exit 1; \
	fi
	@grep -x "check_w128_floorplan: FAIL, 1 of [0-9]* checks failed: west and east pins" \
	  $(W128_FLOORPLAN_DIR)/moved_pin.log
	@grep "hist_dwell\[4\] is at y [0-9.]* um, the base's rule puts it at" $(W128_FLOORPLAN_DIR)/moved_pin.log
	@echo "Checking that a copy of $(notdir $(W128_BAD_DEF)) with an SRAM on the cell_ pin band is rejected"
	$(w128_case) sram-on-band $(W128_BAD_DEF) $(W128_FLOORPLAN_DIR)/sram_on_band.def \
	  --sram 'g_age[0].g_bank[1].u_sram.u_macro' --band cell_ \
	  --sram-height $$(echo $(lastword $(W128_SRAM_SIZE_UM)) | awk '{ printf "%.0f", $$1 * 1000 }')
	@if $(call w128_floorplan,$(W128_FLOORPLAN_DIR)/sram_on_band.def) > $(W128_FLOORPLAN_DIR)/sram_on_band.log 2>&1; \
	    then echo "check-floorplan-w128-bad: FAIL, the SRAM on the pin band passed"; exit 1; \
	fi
	@grep "^check_w128_floorplan: FAIL, .*SRAMs clear of pin bands" $(W128_FLOORPLAN_DIR)/sram_on_band.log
	@grep -F "g_bank\[1\].u_sram.u_macro with its halo is" $(W128_FLOORPLAN_DIR)/sram_on_band.log \
	  | grep -F "from the west core edge across the cell_* band"
	@echo "check-floorplan-w128-bad: PASS, the moved pin and the SRAM on the pin band were rejected"

.DEFAULT_GOAL := $(w128_checks_default_goal)
