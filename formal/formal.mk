# Formal proofs

formal_default_goal := $(.DEFAULT_GOAL)

SBY ?= sby
BEAT_GATE_SOURCES = $(CURDIR)/formal/beat_gate
BEAT_GATE_DIR = $(CURDIR)/build/formal/beat_gate
BEAT_GATE_BAD_DIR = $(CURDIR)/build/formal/beat_gate_bad
BEAT_GATE_RELEASE_PATCH = $(CURDIR)/tests/cases/beat_gate_on_write.patch
BEAT_GATE_BAD_PATCH = $(CURDIR)/tests/cases/beat_gate_mutated.patch

# Keep sby to three solver processes. beat_gate.sby stops each task after 1800 s, and the wall limit stops sby.
BEAT_GATE_JOBS ?= 3
BEAT_GATE_WALL ?= 2400

# Copy both history writers into $(1), the current one patched with $(2) if given, under the names that the miter uses
define beat_gate_setup
	rm -rf $(1)
	mkdir -p $(1)/release/rtl $(1)/current/rtl
	cp $(CURDIR)/rtl/history_writer.sv $(1)/release/rtl/
	cp $(CURDIR)/rtl/history_writer.sv $(1)/current/rtl/
	patch -p1 -d $(1)/release < $(BEAT_GATE_RELEASE_PATCH)
	$(if $(2),patch -p1 -d $(1)/current < $(2))
	sed 's/^module history_writer (/module history_writer_current (/' $(1)/current/rtl/history_writer.sv \
	  > $(1)/history_writer_current.sv
	sed 's/^module history_writer (/module history_writer_release (/' $(1)/release/rtl/history_writer.sv \
	  > $(1)/history_writer_release.sv
	grep -q '^module history_writer_current (' $(1)/history_writer_current.sv
	grep -q '^module history_writer_release (' $(1)/history_writer_release.sv
	cp $(CURDIR)/rtl/clock_gate.sv $(BEAT_GATE_SOURCES)/*.sv $(BEAT_GATE_SOURCES)/beat_gate.sby $(1)/
endef

# Run the tasks $(2) in $(1), print each task's verdict as it ends, and keep sby's exit status in sby.rc
define beat_gate_run
	@echo "$(3): sby tasks $(2) in $(1), wall limit $(BEAT_GATE_WALL) s"
	@cd $(1) && start=$$(date +%s); \
	  { timeout $(BEAT_GATE_WALL) $(SBY) -f -j $(BEAT_GATE_JOBS) beat_gate.sby $(2) 2>&1; echo $$? > sby.rc; } \
	  | tee sby.log | grep --line-buffered "DONE (\|failed assertion\|summary: successful"; \
	  echo "$(3): sby exit $$(cat sby.rc) after $$(( $$(date +%s) - start )) s"
endef

.PHONY: proof-beat-gate proof-beat-gate-bad
proof-beat-gate:
	@echo "proof-beat-gate: setting up the miter in $(BEAT_GATE_DIR)"
	$(call beat_gate_setup,$(BEAT_GATE_DIR))
	$(call beat_gate_run,$(BEAT_GATE_DIR),invariant outputs,proof-beat-gate)
	@cd $(BEAT_GATE_DIR) && failed=""; \
	for task in invariant outputs; do \
	  if ! grep -q "DONE (PASS, rc=0)" beat_gate_$$task/logfile.txt 2>/dev/null; then failed="$$failed $$task"; fi; \
	done; \
	if [ "$$(cat sby.rc)" != 0 ] || [ -n "$$failed" ]; then \
	  echo "proof-beat-gate: FAIL, not proved:$${failed:- (sby exit $$(cat sby.rc))}, see $(BEAT_GATE_DIR)/sby.log"; exit 1; \
	fi
	@echo "proof-beat-gate: PASS, invariant and outputs proved"

# The current copy with its gate shut to the start of a sync must fail the invariant and the outputs with a trace
# outputs_bmc compares the outputs with no invariant. It finds this mutant in seconds, but on the current RTL it did not
# reach its 16 steps in 30 minutes, so the proof leaves it out.
proof-beat-gate-bad:
	@echo "proof-beat-gate-bad: setting up the mutated miter in $(BEAT_GATE_BAD_DIR)"
	$(call beat_gate_setup,$(BEAT_GATE_BAD_DIR),$(BEAT_GATE_BAD_PATCH))
	$(call beat_gate_run,$(BEAT_GATE_BAD_DIR),invariant outputs_bmc,proof-beat-gate-bad)
	@cd $(BEAT_GATE_BAD_DIR) && for task in invariant outputs_bmc; do \
	  if ! grep -q "DONE (FAIL, rc=2)" beat_gate_$$task/logfile.txt 2>/dev/null \
	      || ! grep -q "failed assertion beat_gate_miter" beat_gate_$$task/logfile.txt \
	      || [ ! -s beat_gate_$$task/engine_0/trace.vcd ]; then \
	    echo "proof-beat-gate-bad: FAIL, task $$task gave no failure with a trace, see $(BEAT_GATE_BAD_DIR)/sby.log"; \
	    exit 1; \
	  fi; \
	  grep -m 1 "failed assertion" beat_gate_$$task/logfile.txt; \
	done
	@echo "proof-beat-gate-bad: PASS, the mutated gate was rejected with a counterexample"

.DEFAULT_GOAL := $(formal_default_goal)
