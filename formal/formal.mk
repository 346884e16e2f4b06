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

# CONTROL.FULL_ONLY proof
# The patched sources come from full-only-sources in eco/full_only/full_only.mk, so these targets need the project
# Makefile and cannot be run from this fragment alone.
FULL_ONLY_PROOF_SOURCES = $(CURDIR)/formal/full_only
FULL_ONLY_PROOF_DIR = $(CURDIR)/build/formal/full_only
FULL_ONLY_PROOF_BAD_DIR = $(CURDIR)/build/formal/full_only_bad
FULL_ONLY_PROOF_BAD_PATCH = $(CURDIR)/tests/cases/full_only_proof_mutated.patch
FULL_ONLY_PROOF_TASKS = config track config_cover track_cover
FULL_ONLY_PROOF_BAD_TASKS = config track
FULL_ONLY_PROOF_JOBS ?= 3
FULL_ONLY_PROOF_WALL ?= 2400

# Copy the released and patched modules into $(1), the patched ones mutated with $(2) if given, renamed for the miters
define full_only_proof_setup
	rm -rf $(1)
	mkdir -p $(1)/release/rtl $(1)/patched/rtl
	cp $(CURDIR)/rtl/config_registers.sv $(CURDIR)/rtl/track_select.sv $(1)/release/rtl/
	cp $(FULL_ONLY_DIR)/rtl/config_registers.sv $(FULL_ONLY_DIR)/rtl/track_select.sv \
	  $(FULL_ONLY_DIR)/rtl/scan_integrator.sv $(1)/patched/rtl/
	$(if $(2),patch -p1 --batch -d $(1)/patched < $(2))
	for module in config_registers track_select; do \
	  for copy in release patched; do \
	    sed "s/^module $$module #(/module $${module}_$$copy #(/" $(1)/$$copy/rtl/$$module.sv > $(1)/$${module}_$$copy.sv; \
	    grep -q "^module $${module}_$$copy #(" $(1)/$${module}_$$copy.sv || exit 1; \
	  done; \
	done
	cp $(CURDIR)/rtl/bit_synchronizer.sv $(CURDIR)/rtl/clock_gate.sv $(BEAT_GATE_SOURCES)/sg13g2_slgcp_1.sv $(1)/
	cp $(FULL_ONLY_PROOF_SOURCES)/*.sv $(FULL_ONLY_PROOF_SOURCES)/full_only.sby $(1)/
endef

# True when the patched top level in $(1) differs from the released one by the expected wiring alone
full_only_wiring_matches = { diff $(CURDIR)/rtl/scan_integrator.sv $(1)/patched/rtl/scan_integrator.sv \
  > $(1)/scan_integrator.diff; cmp -s $(1)/scan_integrator.diff $(FULL_ONLY_PROOF_SOURCES)/scan_integrator_wiring.diff; }

# Run the tasks $(2) in $(1), print each task's verdict as it ends, and keep sby's exit status in sby.rc
define full_only_proof_run
	@echo "$(3): sby tasks $(2) in $(1), wall limit $(FULL_ONLY_PROOF_WALL) s"
	@cd $(1) && start=$$(date +%s); \
	  { timeout $(FULL_ONLY_PROOF_WALL) $(SBY) -f -j $(FULL_ONLY_PROOF_JOBS) full_only.sby $(2) 2>&1; echo $$? > sby.rc; } \
	  | tee sby.log | grep --line-buffered "DONE (\|failed assertion\|reached cover\|summary: successful"; \
	  echo "$(3): sby exit $$(cat sby.rc) after $$(( $$(date +%s) - start )) s"
endef

.PHONY: proof-full-only proof-full-only-bad
proof-full-only: full-only-sources
	@echo "proof-full-only: setting up the miters in $(FULL_ONLY_PROOF_DIR)"
	$(call full_only_proof_setup,$(FULL_ONLY_PROOF_DIR))
	@echo "proof-full-only: checking that the patch changes no other RTL file and only wires scan_integrator"
	@[ "$$(cd $(CURDIR)/rtl && ls)" = "$$(cd $(FULL_ONLY_DIR)/rtl && ls)" ] \
	  || { echo "proof-full-only: FAIL, the patched RTL has other files than rtl/"; exit 1; }
	@for file in $$(cd $(CURDIR)/rtl && ls); do \
	  case $$file in config_registers.sv|track_select.sv|scan_integrator.sv) ;; \
	  *) cmp -s $(CURDIR)/rtl/$$file $(FULL_ONLY_DIR)/rtl/$$file \
	       || { echo "proof-full-only: FAIL, the patch changes rtl/$$file"; exit 1; } ;; \
	  esac; \
	done
	@$(call full_only_wiring_matches,$(FULL_ONLY_PROOF_DIR)) \
	  || { echo "proof-full-only: FAIL, scan_integrator.sv differs from the expected wiring:"; \
	       cat $(FULL_ONLY_PROOF_DIR)/scan_integrator.diff; exit 1; }
	$(call full_only_proof_run,$(FULL_ONLY_PROOF_DIR),$(FULL_ONLY_PROOF_TASKS),proof-full-only)
	@cd $(FULL_ONLY_PROOF_DIR) && failed=""; \
	for task in $(FULL_ONLY_PROOF_TASKS); do \
	  if ! grep -q "DONE (PASS, rc=0)" full_only_$$task/logfile.txt 2>/dev/null; then failed="$$failed $$task"; fi; \
	done; \
	if [ "$$(cat sby.rc)" != 0 ] || [ -n "$$failed" ]; then \
	  echo "proof-full-only: FAIL, not proved:$${failed:- (sby exit $$(cat sby.rc))}, see $(FULL_ONLY_PROOF_DIR)/sby.log"; exit 1; \
	fi
	@echo "proof-full-only: PASS, wiring checked, both modules proved and both covers reached"

# The mutated copies must fail the wiring check and both proofs, each proof with a trace
proof-full-only-bad: full-only-sources
	@echo "proof-full-only-bad: setting up the mutated miters in $(FULL_ONLY_PROOF_BAD_DIR)"
	$(call full_only_proof_setup,$(FULL_ONLY_PROOF_BAD_DIR),$(FULL_ONLY_PROOF_BAD_PATCH))
	@if $(call full_only_wiring_matches,$(FULL_ONLY_PROOF_BAD_DIR)); then \
	  echo "proof-full-only-bad: FAIL, the mutated wiring passed the wiring check"; exit 1; \
	fi
	@echo "proof-full-only-bad: wiring check rejected:"; grep '^>' $(FULL_ONLY_PROOF_BAD_DIR)/scan_integrator.diff
	$(call full_only_proof_run,$(FULL_ONLY_PROOF_BAD_DIR),$(FULL_ONLY_PROOF_BAD_TASKS),proof-full-only-bad)
	@cd $(FULL_ONLY_PROOF_BAD_DIR) && for task in $(FULL_ONLY_PROOF_BAD_TASKS); do \
	  if ! grep -q "DONE (FAIL, rc=2)" full_only_$$task/logfile.txt 2>/dev/null \
	      || ! grep -q "failed assertion $${task}_miter" full_only_$$task/logfile.txt \
	      || [ ! -s full_only_$$task/engine_0/trace.vcd ]; then \
	    echo "proof-full-only-bad: FAIL, task $$task gave no failure with a trace, see $(FULL_ONLY_PROOF_BAD_DIR)/sby.log"; \
	    exit 1; \
	  fi; \
	  grep -m 1 "failed assertion" full_only_$$task/logfile.txt; \
	done
	@echo "proof-full-only-bad: PASS, the mutated copies were rejected, the proofs with counterexamples"

.DEFAULT_GOAL := $(formal_default_goal)
