# Spare cell checks

spare_default_goal := $(.DEFAULT_GOAL)

# Tile size and macro halos as the layout settings give them
SPARE_LAYOUT_CONFIG = flow/config.mk
spare_setting = $(shell sed -n 's/^export $(1) *= *//p' $(SPARE_LAYOUT_CONFIG))
SPARE_TILE_UM ?= $(call spare_setting,SPARE_TILE_UM)
SPARE_MACRO_HALO_UM ?= $(call spare_setting,MACRO_HALO)
SPARE_PLACED_DEF ?= $(FLOW_RESULTS)/3_5_place_dp.def
# Share of the standard-cell area that the spares may take, in percent
SPARE_AREA_SHARE ?= 1.5 2.5
SPARE_BAD_DIR = $(OWN_DIR)/spare_cells_bad

# A metal-only revision gives its plan and change list, and the record of spares used beside its layout. Released
# layouts give none, so every spare is held to its ties.
SPARE_PLAN ?=
SPARE_CHANGE_LIST ?=
SPARE_USED ?= $(if $(SPARE_PLAN),$(OWN_RESULTS)/6_metal_spares.txt)
spare_check_with = SPARE_PLAN='$(1)' SPARE_CHANGE_LIST='$(2)' SPARE_USED='$(3)' \
  SPARE_TILE_UM='$(SPARE_TILE_UM)' SPARE_MACRO_HALO_UM='$(SPARE_MACRO_HALO_UM)' SPARE_AREA_SHARE='$(SPARE_AREA_SHARE)' \
  $(OWN_OPENROAD) scripts/signoff/spare_cells.tcl
spare_check = $(call spare_check_with,,,)

# Metal-only layout of the bad cases, with its plan and list
SPARE_METAL_RESULTS ?= $(METAL_RESULTS)
SPARE_METAL_PLAN ?= $(METAL_DIR)/plan.txt
SPARE_METAL_LIST ?= $(METAL_LIST)
SPARE_METAL_BAD_DIR = $(OWN_DIR)/spare_cells_metal_bad

SPARE_TARGETS = check-spare-cells check-spare-cells-placed check-spare-cells-bad check-spare-cells-metal-bad \
  spare-cell-table
.PHONY: $(SPARE_TARGETS)
$(SPARE_TARGETS): SHELL = /bin/bash
$(SPARE_TARGETS): .SHELLFLAGS = -o pipefail -c

# Spare cells of the routed layout
check-spare-cells:
	@mkdir -p $(OWN_DIR)
	LAYOUT_DEF=$(FINAL_DEF) $(call spare_check_with,$(SPARE_PLAN),$(SPARE_CHANGE_LIST),$(SPARE_USED)) 2>&1 \
	  | tee $(OWN_DIR)/spare_cells.log | $(OWN_QUIET)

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

# Drop from the plan the $(2) line named $(3), or the first $(2) line if $(3) is empty, and every line on the spare
# that it takes, as case $(1). The spare is read from the plan, so the case follows each layout's own plan.
define spare_metal_bad_case
	@spare=$$(sed -n 's/^$(2) {$(or $(3),[^}]*)} [a-z0-9]* {\([^}]*\)} .*/\1/p' $(SPARE_METAL_PLAN) | head -1); \
	line=$$(sed -n 's/^$(2) {\($(or $(3),[^}]*)\)} .*/\1/p' $(SPARE_METAL_PLAN) | head -1); \
	[ -n "$$spare" ] || { echo "check-spare-cells-metal-bad: FAIL, the plan has no $(2) line $(3)"; exit 1; }; \
	grep -v -F -e "$(2) {$$line} " -e " {$$spare} " $(SPARE_METAL_PLAN) > $(SPARE_METAL_BAD_DIR)/$(1).txt; \
	if cmp -s $(SPARE_METAL_PLAN) $(SPARE_METAL_BAD_DIR)/$(1).txt; then \
	  echo "check-spare-cells-metal-bad: FAIL, case $(1) changed nothing"; exit 1; \
	fi; \
	if LAYOUT_DEF=$(SPARE_METAL_RESULTS)/6_final.def $(call spare_check_with,$(SPARE_METAL_BAD_DIR)/$(1).txt,$(SPARE_METAL_LIST),$(SPARE_METAL_RESULTS)/6_metal_spares.txt) \
	    > $(SPARE_METAL_BAD_DIR)/$(1).log 2>&1; then \
	  echo "check-spare-cells-metal-bad: FAIL, the plan without $$spare passed"; exit 1; \
	fi; \
	grep "FAIL used: $$spare is wired into the design .*, but no gate or repeater line of the plan takes it" \
	  $(SPARE_METAL_BAD_DIR)/$(1).log && \
	grep "^spare_cells: FAIL, " $(SPARE_METAL_BAD_DIR)/$(1).log && \
	echo "check-spare-cells-metal-bad: PASS, the plan without $$spare ($(2) $$line) was rejected"
endef

check-spare-cells-metal-bad:
	@mkdir -p $(SPARE_METAL_BAD_DIR)
	$(call spare_metal_bad_case,not_in_plan,gate,missing_none_12)
	$(call spare_metal_bad_case,repeater_not_in_plan,repeater,)
	$(spare_metal_reset_off_tree)

# The plan with the first synchronizer register's reset on the FULL_ONLY register's reset net must fail, since that
# net belongs to the register block's reset tree and not to the result word's
define spare_metal_reset_off_tree
	@first=$$(sed -n 's/^gate {u_track_select.u_full_only_sync.first_stage} flop {\([^}]*\)} .*/\1/p' $(SPARE_METAL_PLAN)); \
	register=$$(sed -n 's/^gate {u_config_registers.full_only} flop {\([^}]*\)} .*/\1/p' $(SPARE_METAL_PLAN)); \
	other=$$(sed -n "s/^connect {$$register} RESET_B {\([^}]*\)}$$/\1/p" $(SPARE_METAL_PLAN)); \
	[ -n "$$first" ] && [ -n "$$other" ] || { \
	  echo "check-spare-cells-metal-bad: FAIL, the plan has no synchronizer register or FULL_ONLY register"; exit 1; }; \
	sed "s/^connect {$$first} RESET_B {[^}]*}$$/connect {$$first} RESET_B {$$other}/" $(SPARE_METAL_PLAN) \
	  > $(SPARE_METAL_BAD_DIR)/reset_off_tree.txt; \
	if cmp -s $(SPARE_METAL_PLAN) $(SPARE_METAL_BAD_DIR)/reset_off_tree.txt; then \
	  echo "check-spare-cells-metal-bad: FAIL, case reset_off_tree changed nothing"; exit 1; \
	fi; \
	if LAYOUT_DEF=$(SPARE_METAL_RESULTS)/6_final.def $(call spare_check_with,$(SPARE_METAL_BAD_DIR)/reset_off_tree.txt,$(SPARE_METAL_LIST),$(SPARE_METAL_RESULTS)/6_metal_spares.txt) \
	    > $(SPARE_METAL_BAD_DIR)/reset_off_tree.log 2>&1; then \
	  echo "check-spare-cells-metal-bad: FAIL, the plan with $$first on $$other passed"; exit 1; \
	fi; \
	grep "RESET_B: u_track_select.res_data\[25\]/RESET_B is connect $$other in the plan, not connect .* or a net of its buffer tree" \
	  $(SPARE_METAL_BAD_DIR)/reset_off_tree.log && \
	echo "check-spare-cells-metal-bad: PASS, the plan with $$first reset from $$other, off the result word's tree, was rejected"
endef

# Spare cell table of the routed layout for the hand-off, with the spares used when SPARE_USED names them
spare-cell-table:
	@mkdir -p $(OWN_DIR)
	python3 scripts/report/spare_table.py $(FINAL_DEF) $(OWN_DIR)/spare_cells.rst $(if $(SPARE_USED),--used $(SPARE_USED))

.DEFAULT_GOAL := $(spare_default_goal)
