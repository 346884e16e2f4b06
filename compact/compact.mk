# Compact derivative
#
# GRADE=compact builds the compact derivative with the base-metal revision's netlist and its own layout settings
# (compact/flow). Its pin order is compared with the base's DEF from the same commit, which compact-start copies
# beside it, as grade-start does for the 160 MHz grade.

compact_default_goal := $(.DEFAULT_GOAL)

COMPACT_START_DEF = $(CURDIR)/build/compact/base_6_final.def
COMPACT_METAL_NETLIST = $(CURDIR)/build/synth_metal/scan_integrator.synth.v
COMPACT_OWN_CHECKS = check-x-reset-netlist check-clock-tree check-hold-share check-utilization check-topmetal2 \
  check-scan-shift check-reset-choices check-spare-cells

# Settings of the own checks for the compact derivative
# Its netlist is the base-metal revision's; its clock tree is judged with the 137.5 MHz constraints, as the ECO
# revision's is; its utilization is set by the slot, 61.1% of the core.
ifneq ($(GRADE_COMPACT),)
SYNTH_NETLIST = $(COMPACT_METAL_NETLIST)
RESET_CHOICES_NETLISTS = $(COMPACT_METAL_NETLIST) $(FINAL_NETLIST)
UTILIZATION_TARGET_PCT = 61.1
clock_tree_variables = CONSTRAINT_GRADE=137 INSERTION_LIMIT_NS=$(CLOCK_INSERTION_LIMIT_NS) \
  SKEW_LIMIT_NS=$(CLOCK_SKEW_LIMIT_NS) SRAM_SLEW_LIMIT_NS=$(SRAM_CLOCK_SLEW_LIMIT_NS) \
  SRAM_ADVANCE_NS=$(SRAM_CLOCK_ADVANCE_NS) SRAM_ADVANCE_TOLERANCE_NS=$(SRAM_CLOCK_ADVANCE_TOLERANCE_NS) \
  LAYOUT_SPEF=$(wildcard $(FINAL_SPEF))
endif

.PHONY: compact-start compact-checks compact-checks-bad signoff-compact drc-extra-compact
compact-start:
	$(if $(GRADE_COMPACT),,$(error compact-start is a target of GRADE=compact))
	$(MAKE) --no-print-directory GRADE=137 flow-final
	mkdir -p $(dir $(COMPACT_START_DEF))
	cp $(BASE_FINAL_DEF) $(COMPACT_START_DEF)

# Own checks of the compact derivative, and each on its bad input with its settings
compact-checks compact-checks-bad:
	$(if $(GRADE_COMPACT),,$(error $@ is a target of GRADE=compact))
	@failed=""; \
	for check in $(if $(filter compact-checks,$@),$(COMPACT_OWN_CHECKS),$(addsuffix -bad,$(COMPACT_OWN_CHECKS))); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; \
	echo "$@: PASS"

# Sign-off of the compact derivative, its own checks, figures and hand-off views
signoff-compact: flow-final flow-image-routed compact-start
	signoff run signoff/scan_integrator_compact.toml -j 12 --out build/signoff/scan_integrator_compact \
	  $(SIGNOFF_FLAGS) $(SIGNOFF_RELEASE)
	$(MAKE) --no-print-directory compact-checks compact-checks-bad check-spare-cells-compact-bad
	$(MAKE) --no-print-directory rtl-checks-full-only
	$(MAKE) --no-print-directory check-floorplan-compact check-floorplan-compact-bad \
	  COMPACT_LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def COMPACT_BASE_DEF=$(COMPACT_START_DEF)
	$(MAKE) --no-print-directory timing-figures REVISION=compact
	$(MAKE) --no-print-directory handoff check-handoff check-handoff-bad
	$(MAKE) --no-print-directory GRADE=137 handoff
	$(MAKE) --no-print-directory compare-compact-views compare-compact-views-bad
	$(MAKE) --no-print-directory density-report DENSITY_GDS=$(FLOW_RESULTS)/6_final.gds DENSITY_NAME=compact

# The kit's extra DRC rules on the compact derivative, in a run of its own
drc-extra-compact:
	$(DRC_EXTRA) signoff/scan_integrator_compact.toml --out $(DRC_EXTRA_DIR)/compact

# The compact derivative's abstract and pin order against the base's from the same commit
COMPACT_SIZE_UM = 1870.08 1099.98
compact_views = $(PYTHON) scripts/compare_derivative_views.py --size $(COMPACT_SIZE_UM) \
  $(BASE_HANDOFF)/scan_integrator.lef $(1) $(BASE_HANDOFF)/scan_integrator.pin_order.txt \
  $(HANDOFF_DIR)/scan_integrator.pin_order.txt

# The spare check on two bad copies of the routed compact: the logic group of a tile that the flow's sampled rule
# keeps, at the top of the north channel, taken out; and a spare register's scan data through an inverter that
# tests/cases/spare_inverted_scan.tcl puts in
COMPACT_SPARE_BAD_DIR = $(CURDIR)/build/owncheck_compact/spare_cells_bad
compact_spare_case = \
	sed -f tests/cases/$(1).sed $(FINAL_DEF) > $(COMPACT_SPARE_BAD_DIR)/$(1).def; \
	if cmp -s $(FINAL_DEF) $(COMPACT_SPARE_BAD_DIR)/$(1).def; then \
	  echo "check-spare-cells-compact-bad: FAIL, $(1).sed changed nothing"; exit 1; \
	fi; \
	if LAYOUT_DEF=$(COMPACT_SPARE_BAD_DIR)/$(1).def $(spare_check) > $(COMPACT_SPARE_BAD_DIR)/$(1).log 2>&1; then \
	  echo "check-spare-cells-compact-bad: FAIL, $(1).sed passed"; exit 1; \
	fi; \
	grep "$(2)" $(COMPACT_SPARE_BAD_DIR)/$(1).log && echo "check-spare-cells-compact-bad: $(1).sed rejected"

.PHONY: check-spare-cells-compact-bad
check-spare-cells-compact-bad:
	$(if $(GRADE_COMPACT),,$(error $@ is a target of GRADE=compact))
	@mkdir -p $(COMPACT_SPARE_BAD_DIR)
	@$(call compact_spare_case,compact_spare_missing_edge_tile,FAIL count: tile group t0406 (logic) missing)
	LAYOUT_DEF=$(FINAL_DEF) EDITED_DEF=$(COMPACT_SPARE_BAD_DIR)/inverted_scan.def \
	  $(OWN_OPENROAD) tests/cases/spare_inverted_scan.tcl 2>&1 | $(OWN_QUIET)
	@if LAYOUT_DEF=$(COMPACT_SPARE_BAD_DIR)/inverted_scan.def $(spare_check) \
	    > $(COMPACT_SPARE_BAD_DIR)/inverted_scan.log 2>&1; then \
	  echo "check-spare-cells-compact-bad: FAIL, the inverted scan connection passed"; exit 1; \
	fi
	@grep "FAIL outputs: spare_.*_flop/Q reaches .*, inverted" $(COMPACT_SPARE_BAD_DIR)/inverted_scan.log
	@echo "check-spare-cells-compact-bad: the inverted scan connection was rejected"
	@echo "check-spare-cells-compact-bad: PASS, both copies were rejected"

.PHONY: compare-compact-views compare-compact-views-bad
compare-compact-views:
	$(call compact_views,$(HANDOFF_DIR)/scan_integrator.lef)

# An abstract with one west pin moved a track must fail
compare-compact-views-bad:
	@mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/lef_moved_pin.sed $(HANDOFF_DIR)/scan_integrator.lef > $(HANDOFF_BAD)/moved_pin.lef
	@if cmp -s $(HANDOFF_DIR)/scan_integrator.lef $(HANDOFF_BAD)/moved_pin.lef; then \
	  echo "compare-compact-views-bad: FAIL, lef_moved_pin.sed changed nothing"; exit 1; \
	fi
	@if $(call compact_views,$(HANDOFF_BAD)/moved_pin.lef) > $(HANDOFF_BAD)/moved_pin.log 2>&1; then \
	  echo "compare-compact-views-bad: FAIL, lef_moved_pin.sed passed"; exit 1; \
	fi
	@grep "pins differ in edge, layer, direction, use or shape: cell_dwell\[4\]" $(HANDOFF_BAD)/moved_pin.log
	@echo "compare-compact-views-bad: PASS, the moved pin was rejected"

.DEFAULT_GOAL := $(compact_default_goal)
