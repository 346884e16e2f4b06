# Timing figures of a signed-off revision

report_default_goal := $(.DEFAULT_GOAL)

REVISION ?= base
# The revisions of the 137.5 MHz block, the 160 MHz grade as REVISION=160 or the compact derivative as
# REVISION=compact
SIGNOFF_RUN ?= build/signoff/$(if $(filter 160 compact w128,$(REVISION)),scan_integrator_$(REVISION),scan_integrator-$(REVISION))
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

# Failing setup endpoints of a sign-off run by path class, at the slow corner in function mode
ENDPOINTS_RUN ?= build/signoff/160-baseline
ENDPOINTS_SDC ?= constraints/grade_160/func.sdc

.PHONY: failing-endpoints grade-baseline
failing-endpoints grade-baseline: SHELL = /bin/bash
failing-endpoints grade-baseline: .SHELLFLAGS = -o pipefail -c
failing-endpoints:
	@test -d $(ENDPOINTS_RUN) || { echo "failing-endpoints: FAIL, no sign-off run folder $(ENDPOINTS_RUN)"; exit 1; }
	SIGNOFF_RUN=$(ENDPOINTS_RUN) CONSTRAINTS=$(ENDPOINTS_SDC) $(FIGURES_OPENROAD) scripts/report/failing_endpoints.tcl \
	  2>&1 | $(FIGURES_QUIET) | tee $(ENDPOINTS_RUN)/failing_endpoints.log

# Time the 137.5 MHz base layout of this build at the clocks and with the constraints of the 160 MHz grade
# The timing checks are expected to fail there, so the run counts when it ends on a verdict.
grade-baseline:
	mkdir -p build/signoff
	signoff run signoff/scan_integrator_160.toml -D layout=build/orfs/results/ihp-sg13g2/scan_integrator/base \
	  --only timing -j 8 --out build/signoff/160-baseline > build/signoff/160-baseline.log 2>&1; \
	  cat build/signoff/160-baseline.log; tail -1 build/signoff/160-baseline.log | grep -Eq "^SIGNOFF (FAIL|PARTIAL)"
	$(MAKE) --no-print-directory failing-endpoints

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
