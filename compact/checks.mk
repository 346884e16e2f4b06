# Floorplan and pin checks of the compact derivative

COMPACT_LAYOUT_DEF ?= $(CURDIR)/build/orfs_compact/results/ihp-sg13g2/scan_integrator/base/3_5_place_dp.def

# The floorplan check reads a placed DEF only: on a routed one it counts the fillers into the utilization and stops
# at its routing layer step, for the base as for the compact. The pin check reads the DEF of any stage.
COMPACT_PLACED_DEF ?= $(CURDIR)/build/orfs_compact/results/ihp-sg13g2/scan_integrator/base/3_5_place_dp.def
COMPACT_PIN_DIR ?= $(CURDIR)/build/owncheck_compact/pins
COMPACT_EDGE_TABLE = compact/base_edge_pins.txt
# Written by scripts/pin_order.py from the base DEF whose SHA-256 the edge table records
COMPACT_BASE_PIN_ORDER ?= compact/base_pin_order.txt
COMPACT_BASE_SHA256 = 2da2f1b7bbf196a3b0175c82aaef053fc780fe653ea14bf06ea5384356556fe4

# The base's routed DEF, compared directly when present; CI has only the table. Set COMPACT_BASE_DEF_SHA256 empty to
# compare with a rebuilt base whose DEF is not the released one.
COMPACT_BASE_DEF ?= $(wildcard $(CURDIR)/build/orfs/results/ihp-sg13g2/scan_integrator/base/6_final.def)
COMPACT_BASE_DEF_SHA256 ?= $(COMPACT_BASE_SHA256)

# The floorplan check reads its settings by pattern from a single file and does not follow the compact config's
# include of flow/config.mk, where MACRO_HALO and MAX_ROUTING_LAYER are set. Make evaluates the compact config
# instead, and the values that the check reads go into a file of their own.
COMPACT_CHECK_SETTINGS = UTILIZATION MACRO_HALO MAX_ROUTING_LAYER
COMPACT_SETTINGS_FILE = $(COMPACT_PIN_DIR)/settings.mk

compact_pins = $(PYTHON) scripts/check_compact_pins.py $(1) $(2) \
  --halo $$(sed -n 's/^MACRO_HALO = //p' $(COMPACT_SETTINGS_FILE))
compact_pins_table = $(call compact_pins,$(1),$(COMPACT_EDGE_TABLE)) --base-sha256 $(COMPACT_BASE_SHA256) \
  --base-pin-order $(COMPACT_BASE_PIN_ORDER)

.PHONY: compact-check-settings check-floorplan-compact check-floorplan-compact-bad
compact-check-settings:
	@mkdir -p $(COMPACT_PIN_DIR)
	@for def in $(COMPACT_PLACED_DEF) $(COMPACT_LAYOUT_DEF); do \
	  test -f $$def || { echo "$$def is missing: make GRADE=compact flow-place"; exit 1; }; \
	done
	MAKEFLAGS= $(MAKE) -s --no-print-directory -f compact/flow/config.mk --eval 'print-%: ; @echo "$$* = $$($$*)"' \
	  $(addprefix print-,$(COMPACT_CHECK_SETTINGS)) > $(COMPACT_SETTINGS_FILE)
	@awk 'NF < 3 { print "$(COMPACT_SETTINGS_FILE): " $$1 " is not set"; unset = 1 } END { exit unset }' \
	  $(COMPACT_SETTINGS_FILE)
	@cat $(COMPACT_SETTINGS_FILE)

check-floorplan-compact: compact-check-settings
	FLOW_CONFIG=$(COMPACT_SETTINGS_FILE) LAYOUT_DEF=$(COMPACT_PLACED_DEF) openroad -exit -no_splash \
	  scripts/check_floorplan.tcl
	$(call compact_pins_table,$(COMPACT_LAYOUT_DEF))
ifneq ($(COMPACT_BASE_DEF),)
	$(call compact_pins,$(COMPACT_LAYOUT_DEF),$(COMPACT_BASE_DEF)) \
	  $(if $(COMPACT_BASE_DEF_SHA256),--base-sha256 $(COMPACT_BASE_DEF_SHA256))
else
	@echo "check-floorplan-compact: pins compared with the base's table only, COMPACT_BASE_DEF names no DEF"
endif
	@echo "check-floorplan-compact: PASS, floorplan of $(notdir $(COMPACT_PLACED_DEF)),"\
	  "pins of $(notdir $(COMPACT_LAYOUT_DEF))"

# A west pin moved one track and an SRAM moved onto the cell_ pin band must each fail the pin check, and on
# nothing else
check-floorplan-compact-bad: compact-check-settings
	@echo "Checking that tests/cases/compact_moved_pin.sed is rejected"
	sed -f tests/cases/compact_moved_pin.sed $(COMPACT_LAYOUT_DEF) > $(COMPACT_PIN_DIR)/moved_pin.def
	@if cmp -s $(COMPACT_LAYOUT_DEF) $(COMPACT_PIN_DIR)/moved_pin.def; then \
	  echo "check-floorplan-compact-bad: FAIL, compact_moved_pin.sed changed nothing"; exit 1; \
	fi
	@if $(call compact_pins_table,$(COMPACT_PIN_DIR)/moved_pin.def) > $(COMPACT_PIN_DIR)/moved_pin.log 2>&1; then \
	  echo "check-floorplan-compact-bad: FAIL, compact_moved_pin.sed passed"; exit 1; \
	fi
	@grep -x "check_compact_pins: FAIL, 1 of 6 checks failed: west and east pins" $(COMPACT_PIN_DIR)/moved_pin.log
	@grep -F "hist_dwell[4] is west Metal3 (-360 -100) (360 100) N, 360 from the edge, y 363300; base" \
	  $(COMPACT_PIN_DIR)/moved_pin.log
	@echo "Checking that tests/cases/compact_sram_on_band.sed is rejected"
	sed -f tests/cases/compact_sram_on_band.sed $(COMPACT_LAYOUT_DEF) > $(COMPACT_PIN_DIR)/sram_on_band.def
	@if cmp -s $(COMPACT_LAYOUT_DEF) $(COMPACT_PIN_DIR)/sram_on_band.def; then \
	  echo "check-floorplan-compact-bad: FAIL, compact_sram_on_band.sed changed nothing"; exit 1; \
	fi
	@if $(call compact_pins_table,$(COMPACT_PIN_DIR)/sram_on_band.def) > $(COMPACT_PIN_DIR)/sram_on_band.log 2>&1; then \
	  echo "check-floorplan-compact-bad: FAIL, compact_sram_on_band.sed passed"; exit 1; \
	fi
	@grep -x "check_compact_pins: FAIL, 1 of 6 checks failed: SRAMs clear of pin bands" \
	  $(COMPACT_PIN_DIR)/sram_on_band.log
	@grep -F "g_bank\[3\].u_sram.u_macro with its halo is -10.00 um from the west core edge across the cell_* band" \
	  $(COMPACT_PIN_DIR)/sram_on_band.log
	@echo "check-floorplan-compact-bad: PASS, the moved pin and the SRAM on the pin band were rejected"
