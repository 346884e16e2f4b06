# Patched bench of CONTROL.FULL_ONLY

FULL_ONLY_DESIGN = design_metal.json
FULL_ONLY_BENCH_DIR = $(CURDIR)/build/full_only_bench
FULL_ONLY_BENCH_BAD_DIR = $(CURDIR)/build/full_only_bench_bad
FULL_ONLY_BAD_PATCH = tests/cases/full_only_drop_term.patch

# The run that holds the FULL_ONLY case, named as the sign-off names runs
FULL_ONLY_CASE_RUN = test=reset_cfg,seed=7

# Sources, runs and the first clock's period from the design description
full_only_json = python3 -c "import json; design = json.load(open('$(FULL_ONLY_DESIGN)')); print($(1))"
FULL_ONLY_BENCH_RTL = $(shell $(call full_only_json,' '.join(design['files'])))
FULL_ONLY_BENCH_TB = $(shell $(call full_only_json,' '.join(design['bench']['files'])))
FULL_ONLY_BENCH_PERIOD = $(shell $(call full_only_json,design['clocks'][0]['period_ns']))
FULL_ONLY_BENCH_RUNS = $(shell python3 -c "import json; \
  print(' '.join(run.replace(' +', ',').lstrip('+') for run in json.load(open('$(FULL_ONLY_DESIGN)'))['bench']['plusargs']))")

# The SRAM macro takes the kit's model, the clock gate cell the project's own
FULL_ONLY_KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FULL_ONLY_BENCH_MODELS = $(FULL_ONLY_KIT_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(FULL_ONLY_KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v scripts/signoff/scan_cells.v

VERILATOR ?= verilator
FULL_ONLY_VERILATOR_FLAGS = --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module scan_integrator_tb -o bench

# All runs together must stay within the sign-off's time
FULL_ONLY_BENCH_SECONDS = 40

# Build the bench into $(1) from the RTL files $(2)
define full_only_bench_build
	rm -rf $(1)/obj $(1)/build.log
	mkdir -p $(1)
	$(VERILATOR) $(FULL_ONLY_VERILATOR_FLAGS) --Mdir $(1)/obj $(FULL_ONLY_BENCH_MODELS) $(2) $(FULL_ONLY_BENCH_TB) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# Run the bench in $(1) once for each run, from the repository root, and write a line for each to
# $(1)/verdicts.txt with its verdict, its seconds and, for a failed run, its first error line. A run passes when
# it exits cleanly, its last line before the simulator's report is BENCH PASS, and it printed no BENCH FAIL and no
# simulator error.
define full_only_bench_runs
	rm -f $(1)/run.*.log $(1)/verdicts.txt
	@for run in $(FULL_ONLY_BENCH_RUNS); do \
	  log=$(1)/run.$$run.log; \
	  begin=$$(date +%s.%N); \
	  $(1)/obj/bench +verilator+seed+1 $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(FULL_ONLY_BENCH_PERIOD) \
	    > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$begin }"); \
	  last=$$(grep -v '^- \|^$$' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    printf '%-28s PASS %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-28s FAIL %6.2f s  %s\n' $$run $$seconds \
	      "$$(grep -m 1 'ERROR\|%Error' $$log || echo "exit status $$status, last line: $$last")"; \
	  fi | tee -a $(1)/verdicts.txt; \
	done
	@awk '{ total += $$3 } END { printf "%d runs, %.2f s together\n", NR, total }' $(1)/verdicts.txt
endef

$(FULL_ONLY_BENCH_DIR)/obj/bench: $(FULL_ONLY_DIR)/sources.ok $(FULL_ONLY_DESIGN) eco/full_only/bench.mk
	$(call full_only_bench_build,$(FULL_ONLY_BENCH_DIR),$(FULL_ONLY_BENCH_RTL))

# Copy the patched RTL and break its drop term
$(FULL_ONLY_BENCH_BAD_DIR)/obj/bench: $(FULL_ONLY_DIR)/sources.ok $(FULL_ONLY_DESIGN) $(FULL_ONLY_BAD_PATCH) \
    eco/full_only/bench.mk
	rm -rf $(FULL_ONLY_BENCH_BAD_DIR)/rtl
	mkdir -p $(FULL_ONLY_BENCH_BAD_DIR)
	cp -r $(FULL_ONLY_DIR)/rtl $(FULL_ONLY_BENCH_BAD_DIR)/rtl
	patch -p1 --batch --no-backup-if-mismatch -d $(FULL_ONLY_BENCH_BAD_DIR) < $(FULL_ONLY_BAD_PATCH)
	$(call full_only_bench_build,$(FULL_ONLY_BENCH_BAD_DIR),$(patsubst build/full_only/%,$(FULL_ONLY_BENCH_BAD_DIR)/%,$(FULL_ONLY_BENCH_RTL)))

.PHONY: full-only-bench full-only-bench-bad
full-only-bench: $(FULL_ONLY_BENCH_DIR)/obj/bench
	$(call full_only_bench_runs,$(FULL_ONLY_BENCH_DIR))
	@awk '{ total += $$3 } END { if (total >= $(FULL_ONLY_BENCH_SECONDS)) { \
	  printf "full-only-bench: FAIL, the runs took %.2f s together, over $(FULL_ONLY_BENCH_SECONDS) s\n", total; exit 1 } }' \
	  $(FULL_ONLY_BENCH_DIR)/verdicts.txt
	@if grep -q ' FAIL ' $(FULL_ONLY_BENCH_DIR)/verdicts.txt; then \
	  echo "full-only-bench: FAIL, $$(grep -c ' FAIL ' $(FULL_ONLY_BENCH_DIR)/verdicts.txt) of" \
	    "$$(wc -l < $(FULL_ONLY_BENCH_DIR)/verdicts.txt) runs failed"; exit 1; fi
	@echo "full-only-bench: PASS, every run ends with BENCH PASS"

# RTL that drops no result for a missing age 3 must fail the run that holds the case, on a FULL_ONLY error
full-only-bench-bad: $(FULL_ONLY_BENCH_BAD_DIR)/obj/bench
	$(call full_only_bench_runs,$(FULL_ONLY_BENCH_BAD_DIR))
	@if ! grep -q '^$(FULL_ONLY_CASE_RUN) *FAIL .*FULL_ONLY' $(FULL_ONLY_BENCH_BAD_DIR)/verdicts.txt; then \
	  echo "full-only-bench-bad: FAIL, run $(FULL_ONLY_CASE_RUN) did not fail on a FULL_ONLY error"; exit 1; fi
	@echo "full-only-bench-bad: PASS, run $(FULL_ONLY_CASE_RUN) failed on the broken drop term:"
	@grep -m 1 'ERROR' $(FULL_ONLY_BENCH_BAD_DIR)/run.$(FULL_ONLY_CASE_RUN).log
