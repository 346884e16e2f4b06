# Layer density of a layout against the PDK density deck

density_default_goal := $(.DEFAULT_GOAL)

DENSITY_GDS ?= $(CURDIR)/build/orfs/results/ihp-sg13g2/scan_integrator/base/6_final.gds
DENSITY_NAME ?= base
DENSITY_TOP ?= scan_integrator
DENSITY_DIR = $(CURDIR)/build/density/$(DENSITY_NAME)
DENSITY_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
DENSITY_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
# Two worker processes, each single-threaded
DENSITY_RUN = $(DENSITY_PYTHON) scripts/report/density.py --jobs 2

.PHONY: density-report density-report-bad
density-report density-report-bad: SHELL = /bin/bash
density-report density-report-bad: .SHELLFLAGS = -o pipefail -c

# Measure one layout
density-report:
	@test -f $(DENSITY_GDS) || { echo "density-report: FAIL, no layout $(DENSITY_GDS)"; exit 1; }
	@mkdir -p $(DENSITY_DIR)
	$(DENSITY_RUN) $(DENSITY_GDS) --top $(DENSITY_TOP) --name $(DENSITY_NAME) --deck $(DENSITY_DECK) \
	  --rst $(DENSITY_DIR)/density.rst --json $(DENSITY_DIR)/density.json 2>&1 | tee $(DENSITY_DIR)/density.log

# Each bad input must stop the script with its own message
DENSITY_BAD = $(CURDIR)/build/density/bad
density_expect_fail = \
	if $(DENSITY_RUN) $(2) --rst $(DENSITY_BAD)/$(1).rst --json $(DENSITY_BAD)/$(1).json \
	    > $(DENSITY_BAD)/$(1).log 2>&1; then \
	  echo "density-report-bad: FAIL, $(1) passed"; exit 1; \
	fi; \
	grep -H "density: FAIL, $(3)" $(DENSITY_BAD)/$(1).log || { cat $(DENSITY_BAD)/$(1).log; \
	  echo "density-report-bad: FAIL, $(1) stopped without the expected message"; exit 1; }; \
	echo "density-report-bad: $(1) was rejected"

density-report-bad:
	@test -f $(DENSITY_GDS) || { echo "density-report-bad: FAIL, no layout $(DENSITY_GDS)"; exit 1; }
	@mkdir -p $(DENSITY_BAD)/deck
	@head -c 200000 $(DENSITY_GDS) > $(DENSITY_BAD)/truncated.gds
	@cp $(dir $(DENSITY_DECK))*.json $(DENSITY_BAD)/deck/
	@sed -f tests/cases/density_deck_no_gatpoly.sed $(DENSITY_DECK) > $(DENSITY_BAD)/deck/no_gatpoly.drc
	@sed -f tests/cases/density_deck_unknown_rule.sed $(DENSITY_DECK) > $(DENSITY_BAD)/deck/unknown_rule.drc
	@$(call density_expect_fail,truncated,$(DENSITY_BAD)/truncated.gds --top $(DENSITY_TOP) --deck $(DENSITY_DECK),cannot read)
	@$(call density_expect_fail,top_cell,$(DENSITY_GDS) --top $(DENSITY_TOP)_missing --deck $(DENSITY_DECK),top cell)
	@$(call density_expect_fail,no_gatpoly,$(DENSITY_GDS) --top $(DENSITY_TOP) --deck $(DENSITY_BAD)/deck/no_gatpoly.drc,layer GatPoly is not in the deck)
	@$(call density_expect_fail,unknown_rule,$(DENSITY_GDS) --top $(DENSITY_TOP) --deck $(DENSITY_BAD)/deck/unknown_rule.drc,cannot parse rule GFil.g)
	@echo "density-report-bad: PASS, every bad input was rejected"

.DEFAULT_GOAL := $(density_default_goal)
