# Bench of the deeper-memory derivative scan_integrator_w128

W128_DESIGN = design_w128.json
W128_BENCH_DIR = $(CURDIR)/build/w128_bench
W128_SOURCES_OK = $(CURDIR)/build/w128/sources.ok

# The derivative's window and shift limit, which every run of its design description must pass to the bench
W128_WINDOW_ROWS = 32
W128_LARGEST_SHIFT = 56
W128_BENCH_VALUES = +window_rows=$(W128_WINDOW_ROWS) +largest_shift=$(W128_LARGEST_SHIFT)

# The block's values, with which the patched bench must run as the locked one
W128_BLOCK_VALUES = +window_rows=16 +largest_shift=24

# All runs together must stay within the sign-off's time
W128_BENCH_SECONDS = 40

# Lists from a design description: $(1) the file, $(2) a Python expression of design
w128_json = $(shell python3 -c "import json; design = json.load(open('$(1)')); print($(2))")
w128_runs = $(call w128_json,$(1),' '.join(run.replace(' +', ',').lstrip('+') for run in design['bench']['plusargs']))

W128_BENCH_RTL = $(call w128_json,$(W128_DESIGN),' '.join(design['files']))
W128_BENCH_TB = $(call w128_json,$(W128_DESIGN),' '.join(design['bench']['files']))
W128_BENCH_PERIOD = $(call w128_json,$(W128_DESIGN),design['clocks'][0]['period_ns'])
W128_BENCH_RUNS = $(call w128_runs,$(W128_DESIGN))

# The block's side of the comparison: the FULL_ONLY copies and the runs of the metal-only revisions
W128_EQUAL_DESIGN = design_metal.json
W128_EQUAL_RTL = $(call w128_json,$(W128_EQUAL_DESIGN),' '.join(design['files']))
W128_EQUAL_PERIOD = $(call w128_json,$(W128_EQUAL_DESIGN),design['clocks'][0]['period_ns'])
W128_EQUAL_RUNS = $(call w128_runs,$(W128_EQUAL_DESIGN))
W128_FULL_ONLY_OK = $(CURDIR)/build/full_only/sources.ok
W128_FULL_ONLY_TB = $(CURDIR)/build/full_only/tb
W128_PATCHES = w128/model.patch w128/bench.patch

# The SRAM macros take the kit's models, the clock gate cells the project's own
W128_KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
W128_SRAM_CORE = $(W128_KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v scripts/signoff/scan_cells.v
W128_MODELS = $(W128_KIT_SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v $(W128_SRAM_CORE)
W128_BLOCK_MODELS = $(W128_KIT_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v $(W128_SRAM_CORE)

W128_VERILATOR_FLAGS = --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module scan_integrator_tb -o bench

# Build the bench into $(1) from the models $(2), the RTL $(3) and the bench files $(4)
define w128_bench_build
	rm -rf $(1)/obj $(1)/build.log
	mkdir -p $(1)
	verilator $(W128_VERILATOR_FLAGS) --Mdir $(1)/obj $(2) $(3) $(4) > $(1)/build.log 2>&1 || \
	  { tail -20 $(1)/build.log; exit 1; }
endef

# Run the bench in $(1) once for each run of $(2), named as the sign-off names them, with the plusargs $(3) and the
# period $(4). Each run gives a line in $(1)/verdicts.txt with its verdict, its seconds and, for a failed run, its
# first error. A run passes when it exits cleanly, its last line before the simulator's report is BENCH PASS, and
# it printed no BENCH FAIL and no simulator error.
define w128_bench_runs
	rm -f $(1)/run.*.log $(1)/verdicts.txt
	@for run in $(2); do \
	  log=$(1)/run.$$run.log; \
	  begin=$$(date +%s.%N); \
	  $(1)/obj/bench +verilator+seed+1 $$(echo "+$$run" | sed 's/,/ +/g') $(3) +period_ns=$(4) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$begin }"); \
	  last=$$(grep -v '^- \|^$$' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    printf '%-56s PASS %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-56s FAIL %6.2f s  %s\n' $$run $$seconds \
	      "$$(grep -m 1 'ERROR\|%Error' $$log || echo "exit status $$status, last line: $$last")"; \
	  fi | tee -a $(1)/verdicts.txt; \
	done
	@awk '{ total += $$3 } END { printf "%d runs, %.2f s together\n", NR, total }' $(1)/verdicts.txt
endef

# Compare the runs of $(2) in the locked bench's folder $(1) with those of the patched one in $(3): every line
# that the bench prints, verdict, FIGURE lines and event counts included, and the simulated time at the end.
# Only the simulator's wall-clock report and the line number of $finish are left out. Writes $(3)/compare.txt.
define w128_bench_compare
	@rm -f $(3)/compare.txt
	@for run in $(2); do \
	  for side in $(1) $(3); do \
	    { grep -v '^- ' $$side/run.$$run.log; grep -o 'finish at [^;]*' $$side/run.$$run.log; } \
	      > $$side/run.$$run.printed; \
	  done; \
	  if cmp -s $(1)/run.$$run.printed $(3)/run.$$run.printed; then \
	    echo "$$run same, $$(grep -c . $(3)/run.$$run.printed) lines" | tee -a $(3)/compare.txt; \
	  else \
	    echo "$$run DIFFERS" | tee -a $(3)/compare.txt; \
	    diff $(1)/run.$$run.printed $(3)/run.$$run.printed | head -8; \
	  fi; \
	done
endef

$(W128_BENCH_DIR)/w128/obj/bench: $(W128_SOURCES_OK) $(W128_DESIGN) w128/bench.mk
	$(call w128_bench_build,$(W128_BENCH_DIR)/w128,$(W128_MODELS),$(W128_BENCH_RTL),$(W128_BENCH_TB))

# Cut the derivative's row span to four bits, the fault of design review row W1
W128_BAD_DIR = $(W128_BENCH_DIR)/w128_bad
W128_BAD_LINE = assign row_span = 5'(decision_last_position
$(W128_BAD_DIR)/obj/bench: $(W128_SOURCES_OK) $(W128_DESIGN) w128/bench.mk
	rm -rf $(W128_BAD_DIR)/rtl
	mkdir -p $(W128_BAD_DIR)
	cp -r $(CURDIR)/build/w128/rtl $(W128_BAD_DIR)/rtl
	grep -q "$(W128_BAD_LINE)" $(W128_BAD_DIR)/rtl/history_writer.sv || \
	  { echo "w128-bench-bad: the row span of history_writer.sv is not where this target cuts it"; exit 1; }
	sed -i "s/$(W128_BAD_LINE)/assign row_span = 4'(decision_last_position/" $(W128_BAD_DIR)/rtl/history_writer.sv
	$(call w128_bench_build,$(W128_BAD_DIR),$(W128_MODELS),$(patsubst build/w128/%,$(W128_BAD_DIR)/%,$(W128_BENCH_RTL)),$(W128_BENCH_TB))

# Patch a copy of the FULL_ONLY bench and build it, and the unpatched one, against the FULL_ONLY RTL
W128_LOCKED_DIR = $(W128_BENCH_DIR)/locked
W128_EQUAL_DIR = $(W128_BENCH_DIR)/equal
$(W128_LOCKED_DIR)/obj/bench: $(W128_FULL_ONLY_OK) $(W128_EQUAL_DESIGN) w128/bench.mk
	$(call w128_bench_build,$(W128_LOCKED_DIR),$(W128_BLOCK_MODELS),$(W128_EQUAL_RTL),$(addprefix \
	  $(W128_FULL_ONLY_TB)/,scan_integrator_model.sv scan_integrator_tb.sv))

$(W128_EQUAL_DIR)/obj/bench: $(W128_FULL_ONLY_OK) $(W128_EQUAL_DESIGN) $(W128_PATCHES) w128/bench.mk
	rm -rf $(W128_EQUAL_DIR)/tb
	mkdir -p $(W128_EQUAL_DIR)
	cp -r $(W128_FULL_ONLY_TB) $(W128_EQUAL_DIR)/tb
	$(foreach patch,$(W128_PATCHES),patch -d $(W128_EQUAL_DIR) -p0 --batch --no-backup-if-mismatch -i $(CURDIR)/$(patch) &&) true
	! find $(W128_EQUAL_DIR)/tb -name '*.rej' -o -name '*.orig' | grep .
	$(call w128_bench_build,$(W128_EQUAL_DIR),$(W128_BLOCK_MODELS),$(W128_EQUAL_RTL),$(addprefix \
	  $(W128_EQUAL_DIR)/tb/,scan_integrator_model.sv scan_integrator_tb.sv))

.PHONY: w128-bench w128-bench-bad w128-bench-equal w128-bench-equal-bad
w128-bench: $(W128_BENCH_DIR)/w128/obj/bench
	@for run in $(W128_BENCH_RUNS); do \
	  for value in $(subst +,,$(W128_BENCH_VALUES)); do \
	    case ",$$run," in *,$$value,*) ;; \
	      *) echo "w128-bench: FAIL, run $$run of $(W128_DESIGN) does not carry +$$value"; exit 1;; esac; \
	  done; \
	done
	$(call w128_bench_runs,$(W128_BENCH_DIR)/w128,$(W128_BENCH_RUNS),,$(W128_BENCH_PERIOD))
	@awk '{ total += $$3 } END { if (total >= $(W128_BENCH_SECONDS)) { \
	  printf "w128-bench: FAIL, the runs took %.2f s together, over $(W128_BENCH_SECONDS) s\n", total; exit 1 } }' \
	  $(W128_BENCH_DIR)/w128/verdicts.txt
	@if grep -q ' FAIL ' $(W128_BENCH_DIR)/w128/verdicts.txt; then \
	  echo "w128-bench: FAIL, $$(grep -c ' FAIL ' $(W128_BENCH_DIR)/w128/verdicts.txt) of" \
	    "$$(wc -l < $(W128_BENCH_DIR)/w128/verdicts.txt) runs failed"; exit 1; fi
	@echo "w128-bench: PASS, every run ends with BENCH PASS"

# RTL whose row span wraps at 16 must fail the history run, which holds the beats dropped far past a cell's first row
w128-bench-bad: $(W128_BAD_DIR)/obj/bench
	$(call w128_bench_runs,$(W128_BAD_DIR),$(filter test=history%,$(W128_BENCH_RUNS)),,$(W128_BENCH_PERIOD))
	@if ! grep -q ' FAIL ' $(W128_BAD_DIR)/verdicts.txt; then \
	  echo "w128-bench-bad: FAIL, the history run passed on a row span of four bits"; exit 1; fi
	@echo "w128-bench-bad: PASS, the history run failed on a row span of four bits:"
	@grep -m 1 'ERROR' $(W128_BAD_DIR)/run.test=history*.log

# At the block's values the patched bench must print, run by run, what the locked one prints
w128-bench-equal: $(W128_LOCKED_DIR)/obj/bench $(W128_EQUAL_DIR)/obj/bench
	$(call w128_bench_runs,$(W128_LOCKED_DIR),$(W128_EQUAL_RUNS),,$(W128_EQUAL_PERIOD))
	$(call w128_bench_runs,$(W128_EQUAL_DIR),$(W128_EQUAL_RUNS),$(W128_BLOCK_VALUES),$(W128_EQUAL_PERIOD))
	$(call w128_bench_compare,$(W128_LOCKED_DIR),$(W128_EQUAL_RUNS),$(W128_EQUAL_DIR))
	@if grep -q DIFFERS $(W128_EQUAL_DIR)/compare.txt; then \
	  echo "w128-bench-equal: FAIL, $$(grep -c DIFFERS $(W128_EQUAL_DIR)/compare.txt) runs differ"; exit 1; fi
	@echo "w128-bench-equal: PASS, the patched bench at the block's values prints what the locked one prints"

# The added cases switched on at the block's values print more phases and other counts in the runs that hold them,
# while every run still passes, so the comparison must fail. This takes no build of its own.
W128_EQUAL_BAD_DIR = $(W128_BENCH_DIR)/equal_bad
w128-bench-equal-bad: $(W128_LOCKED_DIR)/obj/bench $(W128_EQUAL_DIR)/obj/bench
	@test -f $(W128_LOCKED_DIR)/verdicts.txt || { echo "w128-bench-equal-bad: run w128-bench-equal first"; exit 1; }
	rm -rf $(W128_EQUAL_BAD_DIR)
	mkdir -p $(W128_EQUAL_BAD_DIR)
	ln -s $(W128_EQUAL_DIR)/obj $(W128_EQUAL_BAD_DIR)/obj
	$(call w128_bench_runs,$(W128_EQUAL_BAD_DIR),$(W128_EQUAL_RUNS),$(W128_BLOCK_VALUES) +added_cases=1,$(W128_EQUAL_PERIOD))
	$(call w128_bench_compare,$(W128_LOCKED_DIR),$(W128_EQUAL_RUNS),$(W128_EQUAL_BAD_DIR))
	@if ! grep -q DIFFERS $(W128_EQUAL_BAD_DIR)/compare.txt; then \
	  echo "w128-bench-equal-bad: FAIL, the comparison found no difference"; exit 1; fi
	@echo "w128-bench-equal-bad: PASS, the comparison found $$(grep -c DIFFERS $(W128_EQUAL_BAD_DIR)/compare.txt)" \
	  "runs that differ, with $$(grep -c ' FAIL ' $(W128_EQUAL_BAD_DIR)/verdicts.txt) failed"
