# Spare cell checks

spare_default_goal := $(.DEFAULT_GOAL)

# Tile size and macro halos as the layout settings give them
SPARE_LAYOUT_CONFIG = flow/config.mk
spare_setting = $(shell sed -n 's/^export $(1) *= *//p' $(SPARE_LAYOUT_CONFIG))
SPARE_TILE_UM ?= $(call spare_setting,SPARE_TILE_UM)
SPARE_MACRO_HALO_UM ?= $(call spare_setting,MACRO_HALO)
SPARE_PLACED_DEF ?= $(FLOW_RESULTS)/3_5_place_dp.def
SPARE_BAD_DIR = $(OWN_DIR)/spare_cells_bad
spare_check = SPARE_TILE_UM='$(SPARE_TILE_UM)' SPARE_MACRO_HALO_UM='$(SPARE_MACRO_HALO_UM)' \
  $(OWN_OPENROAD) scripts/signoff/spare_cells.tcl

SPARE_TARGETS = check-spare-cells check-spare-cells-placed check-spare-cells-bad spare-cell-table
.PHONY: $(SPARE_TARGETS)
$(SPARE_TARGETS): SHELL = /bin/bash
$(SPARE_TARGETS): .SHELLFLAGS = -o pipefail -c

# Spare cells of the routed layout
check-spare-cells:
	@mkdir -p $(OWN_DIR)
	LAYOUT_DEF=$(FINAL_DEF) $(spare_check) 2>&1 | tee $(OWN_DIR)/spare_cells.log | $(OWN_QUIET)

# Spare cells right after placement
check-spare-cells-placed:
	@mkdir -p $(OWN_DIR)
	LAYOUT_DEF=$(SPARE_PLACED_DEF) $(spare_check) 2>&1 | tee $(OWN_DIR)/spare_cells_placed.log | $(OWN_QUIET)

# A placed layout without one tile group, and one with a spare gate on the core reset, must fail
check-spare-cells-bad:
	@mkdir -p $(SPARE_BAD_DIR)
	sed -f tests/cases/spare_missing_tile.sed $(SPARE_PLACED_DEF) > $(SPARE_BAD_DIR)/missing_tile.def
	@if LAYOUT_DEF=$(SPARE_BAD_DIR)/missing_tile.def $(spare_check) > $(SPARE_BAD_DIR)/missing_tile.log 2>&1; then \
	  echo "check-spare-cells-bad: FAIL, the layout without group t0602 passed"; exit 1; \
	fi
	@grep "FAIL count: tile group t0602 (logic) missing" $(SPARE_BAD_DIR)/missing_tile.log
	@grep "^spare_cells: FAIL, " $(SPARE_BAD_DIR)/missing_tile.log
	@echo "check-spare-cells-bad: PASS, the layout without group t0602 was rejected"
	sed -f tests/cases/spare_output_on_reset.sed $(SPARE_PLACED_DEF) > $(SPARE_BAD_DIR)/output_on_reset.def
	@if LAYOUT_DEF=$(SPARE_BAD_DIR)/output_on_reset.def $(spare_check) > $(SPARE_BAD_DIR)/output_on_reset.log 2>&1; then \
	  echo "check-spare-cells-bad: FAIL, the spare gate on rst_core_n passed"; exit 1; \
	fi
	@grep "FAIL outputs: spare_t0604_xor2/X drives .* on net rst_core_n" $(SPARE_BAD_DIR)/output_on_reset.log
	@grep "^spare_cells: FAIL, " $(SPARE_BAD_DIR)/output_on_reset.log
	@echo "check-spare-cells-bad: PASS, the spare gate on rst_core_n was rejected"
	@if python3 scripts/report/spare_table.py tests/cases/utilization_truncated.def $(SPARE_BAD_DIR)/truncated.rst \
	    > $(SPARE_BAD_DIR)/table_truncated.log 2>&1; then \
	  echo "check-spare-cells-bad: FAIL, the table was written from a truncated DEF"; exit 1; \
	fi
	@grep "^spare_table: FAIL, " $(SPARE_BAD_DIR)/table_truncated.log
	@echo "check-spare-cells-bad: PASS, the table script rejected a truncated DEF"

# Spare cell table of the routed layout for the hand-off
spare-cell-table:
	@mkdir -p $(OWN_DIR)
	python3 scripts/report/spare_table.py $(FINAL_DEF) $(OWN_DIR)/spare_cells.rst

.DEFAULT_GOAL := $(spare_default_goal)
