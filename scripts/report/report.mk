# Timing figures of a signed-off revision

report_default_goal := $(.DEFAULT_GOAL)

REVISION ?= base
SIGNOFF_RUN ?= build/signoff/scan_integrator-$(REVISION)
FIGURES_DIR = $(CURDIR)/build/figures/$(REVISION)
FIGURES_TABLES = runs/figures-$(REVISION).rst
FIGURES_RUNS = func-slow func-fast shift-slow shift-fast
FIGURES_OPENROAD = openroad -exit -no_splash -threads 4
FIGURES_QUIET = grep --line-buffered -v '^\[INFO \(ODB\|RCX\)'

.PHONY: timing-figures timing-figures-bad
timing-figures timing-figures-bad: SHELL = /bin/bash
timing-figures timing-figures-bad: .SHELLFLAGS = -o pipefail -c

# Time the sign-off run's layout at each mode and corner, then write the tables
timing-figures:
	@test -d $(SIGNOFF_RUN) || { echo "timing-figures: FAIL, no sign-off run folder $(SIGNOFF_RUN)"; exit 1; }
	@mkdir -p $(FIGURES_DIR)
	@failed=""; \
	for run in $(FIGURES_RUNS); do \
	  echo "== timing figures $(REVISION) $$run"; \
	  REVISION=$(REVISION) MODE=$${run%-*} CORNER=$${run#*-} SIGNOFF_RUN=$(SIGNOFF_RUN) \
	    $(FIGURES_OPENROAD) scripts/report/timing_figures.tcl 2>&1 | tee $(FIGURES_DIR)/$$run.log | $(FIGURES_QUIET) \
	    || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "timing-figures: FAIL in$$failed"; exit 1; fi
	$(PYTHON) scripts/report/timing_tables.py --revision $(REVISION) --signoff-run $(SIGNOFF_RUN) \
	  --logs $(FIGURES_DIR) --output $(FIGURES_TABLES)

# A sign-off report whose slow setup figure is 10 ps off must fail
timing-figures-bad:
	@mkdir -p $(CURDIR)/build/figures/bad
	@if REVISION=base MODE=func CORNER=slow SIGNOFF_RUN=build/signoff/scan_integrator-base \
	    SIGNOFF_REPORT=tests/cases/timing_figures_off_report.json \
	    $(FIGURES_OPENROAD) scripts/report/timing_figures.tcl > $(CURDIR)/build/figures/bad/func-slow.log 2>&1; then \
	  echo "timing-figures-bad: FAIL, timing_figures_off_report.json passed"; exit 1; \
	fi
	@grep "FAIL, worst setup slack .* ps from the sign-off figure" $(CURDIR)/build/figures/bad/func-slow.log
	@echo "timing-figures-bad: PASS, timing_figures_off_report.json was rejected"

.DEFAULT_GOAL := $(report_default_goal)
