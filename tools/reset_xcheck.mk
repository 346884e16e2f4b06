# Simulation checks on Poppy

xcheck_default_goal := $(.DEFAULT_GOAL)

POPPY ?= poppy

# RTL under check
# released is the frozen RTL of design.json. full_only is the CONTROL.FULL_ONLY copy in build/full_only, read through
# the metal-only revision's design description with its patched bench, with results in folders of their own. The
# compact derivative is built from the patched RTL, so it takes full_only unless told otherwise. w128 is the deeper-
# memory derivative's copy in build/w128, read through design_w128.json with its own bench and SRAM model.
RTL_SOURCE ?= $(if $(filter compact,$(GRADE)),full_only,$(if $(filter w128,$(GRADE)),w128,released))
ifeq ($(RTL_SOURCE),released)
  XCHECK_DESIGN = design.json
  XCHECK_CLOCK_DESIGN = $(DESIGN_JSON)
  XCHECK_SOURCE_PREFIX =
  XCHECK_SOURCES =
  XCHECK_OUT = $(CURDIR)/build/owncheck$(GRADE_SUFFIX)
  XCHECK_ON =
  WINDOW_SIGNOFF = signoff/scan_integrator$(GRADE_SUFFIX).toml
else ifeq ($(RTL_SOURCE),full_only)
  XCHECK_DESIGN = design$(if $(filter 160,$(GRADE)),_160)_metal.json
  XCHECK_CLOCK_DESIGN = $(XCHECK_DESIGN)
  XCHECK_SOURCE_PREFIX = build/full_only/
  XCHECK_SOURCES = full-only-sources
  XCHECK_OUT = $(CURDIR)/build/owncheck$(GRADE_SUFFIX)_full_only
  XCHECK_ON = , on the FULL_ONLY RTL
  WINDOW_SIGNOFF = signoff/scan_integrator$(if $(filter 160,$(GRADE)),_160-metal,-base-metal).toml
else ifeq ($(RTL_SOURCE),w128)
  XCHECK_DESIGN = design_w128.json
  XCHECK_CLOCK_DESIGN = $(XCHECK_DESIGN)
  XCHECK_SOURCE_PREFIX = build/w128/
  XCHECK_SOURCES = w128-sources
  XCHECK_OUT = $(CURDIR)/build/owncheck_w128
  XCHECK_ON = , on the w128 RTL
  WINDOW_SIGNOFF = signoff/scan_integrator_w128.toml
  XCHECK_FULL_ONLY_DESIGN = $(XCHECK_DESIGN)
  XCHECK_FULL_ONLY_PREFIX = $(XCHECK_SOURCE_PREFIX)
  XCHECK_FULL_ONLY_SOURCES = $(XCHECK_SOURCES)
  XCHECK_FULL_ONLY_BAD_DIR = $(XCHECK_OUT)/x_reset_full_only_bad
else
  $(error RTL_SOURCE is '$(RTL_SOURCE)', not released, full_only or w128)
endif

XCHECK_DIR = $(XCHECK_OUT)/x_reset
XCHECK_BAD_DIR = $(XCHECK_OUT)/x_reset_bad
XCHECK_BENCH = $(CURDIR)/scripts/signoff/x_after_reset_tb.sv
XCHECK_BAD_PATCH = $(CURDIR)/tests/cases/x_reset_bvalid_unreset.patch
XCHECK_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(XCHECK_DESIGN)'))['files']))")

# The bad inputs patch a copy of the source folder's rtl, so every file must lie in it
XCHECK_RTL_COPY = $(patsubst $(XCHECK_SOURCE_PREFIX)%,%,$(XCHECK_RTL))
XCHECK_RTL_OUTSIDE = $(filter-out $(XCHECK_SOURCE_PREFIX)rtl/%,$(XCHECK_RTL))
ifneq ($(XCHECK_RTL_OUTSIDE),)
  $(error $(XCHECK_DESIGN) names RTL outside $(XCHECK_SOURCE_PREFIX)rtl: $(XCHECK_RTL_OUTSIDE))
endif

# The kit's cell and SRAM models, read as libraries
XCHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODEL_FILES = \
  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/$(CHECK_SRAM_NAME).v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
XCHECK_MODELS = $(addprefix -v ,$(XCHECK_MODEL_FILES))

# Run the bench in four states from X on the sources $(1) with the options $(2), log in $(3), fail as $(4)
define xcheck_run
	cd $(3) && $(POPPY) sim -DFUNCTIONAL $(2) $(1) $(XCHECK_BENCH) $(XCHECK_MODELS) \
	  --top x_after_reset_tb --seed 1 --threads 1 > sim.log 2>&1; \
	  status=$$?; cat sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^x_after_reset: PASS" sim.log; then \
	    echo "$(4): FAIL (simulator exit $$status, see $(3)/sim.log)"; exit 1; \
	  fi
endef

.PHONY: check-x-reset check-x-reset-bad
check-x-reset: $(XCHECK_SOURCES)
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	$(call xcheck_run,$(addprefix $(CURDIR)/,$(XCHECK_RTL)),,$(XCHECK_DIR),check-x-reset)
	@echo "check-x-reset: PASS$(XCHECK_ON)"

# The RTL with cfg_bvalid off the reset must fail
check-x-reset-bad: $(XCHECK_SOURCES)
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)
	cp -r $(XCHECK_SOURCE_PREFIX)rtl $(XCHECK_BAD_DIR)/rtl
	patch -p1 -d $(XCHECK_BAD_DIR) < $(XCHECK_BAD_PATCH)
	@if ( $(call xcheck_run,$(addprefix $(XCHECK_BAD_DIR)/,$(XCHECK_RTL_COPY)),,$(XCHECK_BAD_DIR),check-x-reset-bad) ) \
	    > $(XCHECK_BAD_DIR)/check.log 2>&1; then \
	  cat $(XCHECK_BAD_DIR)/check.log; \
	  echo "check-x-reset-bad: FAIL, the RTL without the cfg_bvalid reset passed"; exit 1; \
	fi
	@grep -m 3 "cfg_bvalid is x" $(XCHECK_BAD_DIR)/sim.log
	@grep -m 1 "^x_after_reset: FAIL\|FAIL, [0-9]* unknown" $(XCHECK_BAD_DIR)/sim.log
	@echo "check-x-reset-bad: PASS, the RTL without the cfg_bvalid reset was rejected$(XCHECK_ON)"

# Routed netlist of the revision whose results hold FINAL_NETLIST, with a folder for each revision
# The cells run in zero delay with their specify blocks off (-nospecify). Poppy passed a scan flush of the routed
# netlist in that mode with no bit lost behind the clock tree, so Q needs no delay here, unlike in Icarus.
XCHECK_NETLIST = $(abspath $(FINAL_NETLIST))
XCHECK_REVISION = $(notdir $(patsubst %/,%,$(dir $(XCHECK_NETLIST))))
XCHECK_NETLIST_DIR = $(CURDIR)/build/owncheck$(GRADE_SUFFIX)/x_reset_netlist_$(XCHECK_REVISION)
XCHECK_NETLIST_BAD_DIR = $(CURDIR)/build/owncheck$(GRADE_SUFFIX)/x_reset_netlist_bad
XCHECK_GATE_OPTIONS = --timescale 1ns/1ps -nospecify
XCHECK_CELL_LEF = $(XCHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
XCHECK_UNKNOWN_CELL = $(CURDIR)/tests/cases/x_reset_netlist_unknown_cell.v
XCHECK_UNRESET_NETLIST = $(XCHECK_NETLIST_BAD_DIR)/6_final_unreset.v

# Write the empty modules of the physical-only cells of netlist $(1) into folder $(2)
xcheck_stubs = tclsh scripts/signoff/netlist_models.tcl $(1) $(2)/physical_only_stubs.v $(XCHECK_CELL_LEF) \
  $(XCHECK_MODEL_FILES)

.PHONY: check-x-reset-netlist check-x-reset-netlist-bad
check-x-reset-netlist:
	rm -rf $(XCHECK_NETLIST_DIR)
	mkdir -p $(XCHECK_NETLIST_DIR)
	$(call xcheck_stubs,$(XCHECK_NETLIST),$(XCHECK_NETLIST_DIR))
	$(call xcheck_run,$(XCHECK_NETLIST) $(XCHECK_NETLIST_DIR)/physical_only_stubs.v,$(XCHECK_GATE_OPTIONS),\
	  $(XCHECK_NETLIST_DIR),check-x-reset-netlist)
	@echo "check-x-reset-netlist: PASS on $(XCHECK_NETLIST)"

# A netlist with an unmodelled cell, and the routed netlist with the cfg_bvalid register off the reset, must fail
check-x-reset-netlist-bad:
	rm -rf $(XCHECK_NETLIST_BAD_DIR)
	mkdir -p $(XCHECK_NETLIST_BAD_DIR)
	@if $(call xcheck_stubs,$(XCHECK_UNKNOWN_CELL),$(XCHECK_NETLIST_BAD_DIR)) \
	    > $(XCHECK_NETLIST_BAD_DIR)/unknown_cell.log 2>&1; then \
	  cat $(XCHECK_NETLIST_BAD_DIR)/unknown_cell.log; \
	  echo "check-x-reset-netlist-bad: FAIL, x_reset_netlist_unknown_cell.v passed"; exit 1; \
	fi
	@grep "^netlist_models: FAIL, no model for sg13g2_dfrbpq_4" $(XCHECK_NETLIST_BAD_DIR)/unknown_cell.log
	tclsh tests/cases/x_reset_netlist_unreset.tcl $(XCHECK_NETLIST) $(XCHECK_UNRESET_NETLIST) cfg_bvalid
	$(call xcheck_stubs,$(XCHECK_UNRESET_NETLIST),$(XCHECK_NETLIST_BAD_DIR))
	@if ( $(call xcheck_run,$(XCHECK_UNRESET_NETLIST) $(XCHECK_NETLIST_BAD_DIR)/physical_only_stubs.v,\
	    $(XCHECK_GATE_OPTIONS),$(XCHECK_NETLIST_BAD_DIR),check-x-reset-netlist-bad) ) \
	    > $(XCHECK_NETLIST_BAD_DIR)/check.log 2>&1; then \
	  cat $(XCHECK_NETLIST_BAD_DIR)/check.log; \
	  echo "check-x-reset-netlist-bad: FAIL, the netlist without the cfg_bvalid reset passed"; exit 1; \
	fi
	@grep -m 3 "cfg_bvalid is x" $(XCHECK_NETLIST_BAD_DIR)/sim.log
	@grep -m 1 "x_after_reset: FAIL, [0-9]* unknown" $(XCHECK_NETLIST_BAD_DIR)/sim.log
	@echo "check-x-reset-netlist-bad: PASS, the routed netlist without the cfg_bvalid reset was rejected"

# Snapshot handshake checkers bound into the RTL, on the bench runs and at the clock of the grade's design file
HANDSHAKE_DIR = $(XCHECK_OUT)/snapshot_handshake
HANDSHAKE_BAD_DIR = $(XCHECK_OUT)/snapshot_handshake_bad
HANDSHAKE_CHECKER = $(CURDIR)/scripts/signoff/snapshot_handshake_check.sv
bench_field = $(shell python3 -c "import json; print(json.load(open('$(XCHECK_DESIGN)'))['bench']['$(1)'])")
HANDSHAKE_TOP := $(call bench_field,top)
HANDSHAKE_TIMESCALE := $(call bench_field,timescale)
HANDSHAKE_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('$(XCHECK_DESIGN)'))['bench']['files']))")
HANDSHAKE_PERIOD := $(shell python3 -c "import json; print(json.load(open('$(XCHECK_CLOCK_DESIGN)'))['clocks'][0]['period_ns'])")
HANDSHAKE_ALL_RUNS := $(shell python3 -c \
  "import json; print(' '.join(run.replace(' ', ',') for run in json.load(open('$(XCHECK_DESIGN)'))['bench']['plusargs']))")

# Every run of the bench, the window run included
HANDSHAKE_RUNS = $(HANDSHAKE_ALL_RUNS)

# Run the bench with the checkers on the sources $(1), logs in $(2), fail as $(3)
# A run passes with exit 0, the bench's PASS line, no checker error, and rounds and copies counted on both sides.
define handshake_runs
	cd $(2) && failed=""; total_rounds=0; total_copies=0; \
	if [ -z "$(strip $(HANDSHAKE_RUNS))" ]; then echo "$(3): FAIL, no bench runs read from $(XCHECK_DESIGN)"; exit 1; fi; \
	for run in $(HANDSHAKE_RUNS); do \
	  plusargs=$$(echo $$run | tr , ' '); \
	  log=$$(echo $$run | tr -d + | tr ,= __).log; \
	  $(POPPY) sim -DFUNCTIONAL --timescale $(HANDSHAKE_TIMESCALE) $(1) \
	    $(addprefix $(CURDIR)/,$(HANDSHAKE_BENCH)) $(HANDSHAKE_CHECKER) $(XCHECK_MODELS) \
	    --top $(HANDSHAKE_TOP) --seed 1 --threads 1 --build-threads 1 \
	    $$plusargs +period_ns=$(HANDSHAKE_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  rounds=$$(sed -n 's/^snapshot_handshake: core_control, \([0-9]*\) rounds checked$$/\1/p' $$log); \
	  copies=$$(sed -n 's/^snapshot_handshake: config_registers, \([0-9]*\) copies checked$$/\1/p' $$log); \
	  faults=$$(grep -c "ERROR: .*snapshot_handshake: " $$log); \
	  reasons=""; \
	  [ $$status -eq 0 ] || reasons="$$reasons, simulator exit $$status"; \
	  grep -q "^BENCH PASS" $$log || reasons="$$reasons, no BENCH PASS line"; \
	  [ $$faults -eq 0 ] || reasons="$$reasons, $$faults checker errors"; \
	  [ -n "$$rounds" ] && [ -n "$$copies" ] || reasons="$$reasons, no count of rounds"; \
	  [ "$${rounds:-0}" -gt 0 ] && [ "$${copies:-0}" -gt 0 ] || reasons="$$reasons, no round checked"; \
	  echo "snapshot_handshake: $$plusargs: $${rounds:-no} rounds in core_control, $${copies:-no} copies in config_registers"; \
	  if [ -n "$$reasons" ]; then \
	    grep -m 5 "ERROR" $$log; \
	    echo "snapshot_handshake: $$plusargs: FAIL$$reasons, see $(2)/$$log"; \
	    failed="$$failed $$log"; \
	  fi; \
	  total_rounds=$$((total_rounds + $${rounds:-0})); \
	  total_copies=$$((total_copies + $${copies:-0})); \
	done; \
	if [ -n "$$failed" ]; then echo "$(3): FAIL in$$failed"; exit 1; fi; \
	echo "$(3): PASS, $(words $(HANDSHAKE_RUNS)) runs, $$total_rounds rounds in core_control and" \
	  "$$total_copies copies in config_registers checked$(XCHECK_ON)"
endef

.PHONY: check-snapshot-handshake check-snapshot-handshake-bad
check-snapshot-handshake: $(XCHECK_SOURCES)
	rm -rf $(HANDSHAKE_DIR)
	mkdir -p $(HANDSHAKE_DIR)
	@$(call handshake_runs,$(addprefix $(CURDIR)/,$(XCHECK_RTL)),$(HANDSHAKE_DIR),check-snapshot-handshake)

# Run the checkers on the RTL with patch $(1) applied, which must fail with checker error $(2)
define handshake_bad
	rm -rf $(HANDSHAKE_BAD_DIR)/$(1)
	mkdir -p $(HANDSHAKE_BAD_DIR)/$(1)
	cp -r $(XCHECK_SOURCE_PREFIX)rtl $(HANDSHAKE_BAD_DIR)/$(1)/rtl
	patch -p1 -d $(HANDSHAKE_BAD_DIR)/$(1) < tests/cases/$(1).patch
	@if ( $(call handshake_runs,$(addprefix $(HANDSHAKE_BAD_DIR)/$(1)/,$(XCHECK_RTL_COPY)),$(HANDSHAKE_BAD_DIR)/$(1),$@) ) \
	    > $(HANDSHAKE_BAD_DIR)/$(1)/check.log 2>&1; then \
	  cat $(HANDSHAKE_BAD_DIR)/$(1)/check.log; \
	  echo "check-snapshot-handshake-bad: FAIL, $(1).patch passed"; exit 1; \
	fi
	@cd $(HANDSHAKE_BAD_DIR)/$(1) && sed -n '/snapshot_handshake: $(2)/{p;q}' test_*.log
	@cd $(HANDSHAKE_BAD_DIR)/$(1) && grep -c "snapshot_handshake: $(2)" test_*.log
	@grep "^check-snapshot-handshake-bad: FAIL in" $(HANDSHAKE_BAD_DIR)/$(1)/check.log
	@echo "check-snapshot-handshake-bad: PASS, $(1).patch was rejected$(XCHECK_ON)"
endef

# A core that loads the snapshot while the request is high, a register block that copies on the unsynchronized
# acknowledge, and one that never requests, so that nothing is checked, must each fail
check-snapshot-handshake-bad: $(XCHECK_SOURCES)
	$(call handshake_bad,snapshot_core_load_while_requested,snapshot changed at a clk_core edge at which the acknowledge did not rise)
	$(call handshake_bad,snapshot_register_copy_unsynchronized,snapshot copied at a clk_cfg edge other than the third)
	$(call handshake_bad,snapshot_request_never_raised,config_registers saw no copy)


# The window run across seeds, on Poppy and in Verilator
# Each simulator runs the window run of the design description at simulator seeds 1 to 10 with its bench seed, and
# at bench seeds 1 to 10 with simulator seed 1. Verilator runs the bench binary that the sign-off command builds for
# its bench check, run here with --only design,bench into a folder of its own. Every run must exit with 0, print
# BENCH PASS and no BENCH FAIL, and report no error: Poppy reports an assertion's error and runs on to BENCH PASS.
WINDOW_SEEDS = 1 2 3 4 5 6 7 8 9 10
WINDOW_DIR = $(XCHECK_OUT)/window_seeds
WINDOW_BAD_DIR = $(XCHECK_OUT)/window_seeds_bad
WINDOW_RUN := $(shell python3 -c "import json; print(next(run for run in json.load(open('$(XCHECK_DESIGN)'))['bench']['plusargs'] if run.startswith('+test=window ')))")
WINDOW_BENCH_SEED = $(patsubst +seed=%,%,$(filter +seed=%,$(WINDOW_RUN)))
# Keep the window run's other plusargs, such as the w128 bench's window size, at every seed
WINDOW_PLUSARGS = $(filter-out +test=% +seed=%,$(WINDOW_RUN))
WINDOW_BINARY = $(WINDOW_DIR)/verilator/bench/obj/bench
WINDOW_PAIRS = $(sort $(foreach s,$(WINDOW_SEEDS),$(s):$(WINDOW_BENCH_SEED) 1:$(s)))
WINDOW_JOBS ?= 8

# Run the window run on Poppy for the pairs of seeds $(3), or every pair, on the sources $(1), logs in $(2),
# WINDOW_JOBS at a time
define window_poppy_runs
	@[ -n "$(WINDOW_BENCH_SEED)" ] || { echo "check-window-seeds: FAIL, no window run in $(XCHECK_DESIGN)"; exit 1; }
	@mkdir -p $(2) && cd $(2) && for pair in $(or $(3),$(WINDOW_PAIRS)); do \
	  ( $(POPPY) sim -DFUNCTIONAL --timescale $(HANDSHAKE_TIMESCALE) $(1) \
	      $(addprefix $(CURDIR)/,$(HANDSHAKE_BENCH)) $(XCHECK_MODELS) --top $(HANDSHAKE_TOP) --seed $${pair%:*} \
	      --threads 1 --build-threads 1 +test=window +seed=$${pair#*:} $(WINDOW_PLUSARGS) \
	      +period_ns=$(HANDSHAKE_PERIOD) > sim$${pair%:*}_bench$${pair#*:}.log 2>&1; \
	    echo "simulator exit $$?" >> sim$${pair%:*}_bench$${pair#*:}.log ) & \
	  while [ $$(jobs -r | wc -l) -ge $(WINDOW_JOBS) ]; do sleep 1; done; \
	done; wait
endef

# Judge the logs in the folders $(1), which must hold $(2) runs, as check $(3)
define window_judge
	@failed=""; runs=0; \
	for log in $(addsuffix /*.log,$(1)); do \
	  runs=$$((runs + 1)); \
	  if ! grep -qx "BENCH PASS" $$log || grep -q "BENCH FAIL" $$log || ! grep -qx "simulator exit 0" $$log \
	      || grep -q "^ERROR\|^%Error" $$log; then \
	    failed="$$failed $$log"; grep -m 3 "ERROR\|%Error\|^simulator exit" $$log; \
	  fi; \
	done; \
	if [ $$runs -ne $(2) ]; then echo "$(3): FAIL, $$runs logs, not $(2)"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "$(3): FAIL in$$failed"; exit 1; fi; \
	echo "$(3): PASS, window run at simulator seeds 1 to 10 (bench seed $(WINDOW_BENCH_SEED)) and bench seeds 1" \
	  "to 10 (simulator seed 1), $$runs runs$(XCHECK_ON)"
endef

.PHONY: check-window-seeds check-window-seeds-bad
check-window-seeds: SHELL = /bin/bash
check-window-seeds: $(XCHECK_SOURCES)
	rm -rf $(WINDOW_DIR)
	mkdir -p $(WINDOW_DIR)/verilator-runs
	signoff run $(WINDOW_SIGNOFF) --only design,bench -j $(WINDOW_JOBS) --out $(WINDOW_DIR)/verilator \
	  > $(WINDOW_DIR)/verilator.log 2>&1 || { tail -5 $(WINDOW_DIR)/verilator.log; exit 1; }
	@[ -x $(WINDOW_BINARY) ] || { echo "check-window-seeds: FAIL, no bench binary at $(WINDOW_BINARY)"; exit 1; }
	$(call window_poppy_runs,$(addprefix $(CURDIR)/,$(XCHECK_RTL)),$(WINDOW_DIR)/poppy)
	@for pair in $(WINDOW_PAIRS); do \
	  ( $(WINDOW_BINARY) +verilator+seed+$${pair%:*} +test=window +seed=$${pair#*:} $(WINDOW_PLUSARGS) \
	      +period_ns=$(HANDSHAKE_PERIOD) \
	      > $(WINDOW_DIR)/verilator-runs/sim$${pair%:*}_bench$${pair#*:}.log 2>&1; \
	    echo "simulator exit $$?" >> $(WINDOW_DIR)/verilator-runs/sim$${pair%:*}_bench$${pair#*:}.log ) & \
	  while [ $$(jobs -r | wc -l) -ge $(WINDOW_JOBS) ]; do sleep 1; done; \
	done; wait
	$(call window_judge,$(WINDOW_DIR)/poppy $(WINDOW_DIR)/verilator-runs,$(words $(WINDOW_PAIRS) $(WINDOW_PAIRS)),check-window-seeds)

# Run the window run on Poppy at the pairs of seeds $(4) on the RTL with patch $(1) applied, in its own folder, which
# must fail as $(2) says and with a line that matches $(3) in its logs
define window_bad
	rm -rf $(WINDOW_BAD_DIR)/$(1)
	mkdir -p $(WINDOW_BAD_DIR)/$(1)
	cp -r $(XCHECK_SOURCE_PREFIX)rtl $(WINDOW_BAD_DIR)/$(1)/rtl
	patch -p1 -d $(WINDOW_BAD_DIR)/$(1) < tests/cases/$(1).patch
	$(call window_poppy_runs,$(addprefix $(WINDOW_BAD_DIR)/$(1)/,$(XCHECK_RTL_COPY)),$(WINDOW_BAD_DIR)/$(1)/poppy,$(4))
	@if ( $(call window_judge,$(WINDOW_BAD_DIR)/$(1)/poppy,$(words $(4)),check-window-seeds-bad) ) \
	    > $(WINDOW_BAD_DIR)/$(1)/check.log 2>&1; then \
	  cat $(WINDOW_BAD_DIR)/$(1)/check.log; echo "check-window-seeds-bad: FAIL, $(2) passed"; exit 1; \
	fi
	@grep -m 3 "$(3)" $(WINDOW_BAD_DIR)/$(1)/check.log \
	  || { echo "check-window-seeds-bad: FAIL, $(2) failed without '$(3)'"; exit 1; }
	@echo "check-window-seeds-bad: PASS, $(2) failed in $$(grep -o 'poppy/[^ ]*\.log' \
	  $(WINDOW_BAD_DIR)/$(1)/check.log | wc -l) of $(words $(4)) runs$(XCHECK_ON)"
endef

# The history writer of release 1.0, which opened a new start one edge late, must fail on Poppy at some of the seeds.
# One that writes a new start in the cycle after it is taken must fail on the SRAM wrapper's assertion, which Poppy
# reports as an error and runs on past. Its case meets the assertion in each of its trials, so the bench seed alone
# is run.
check-window-seeds-bad: SHELL = /bin/bash
check-window-seeds-bad: $(XCHECK_SOURCES)
	rm -rf $(WINDOW_BAD_DIR)
	$(call window_bad,window_start_after_clear_edge,the late start,ERROR,$(WINDOW_PAIRS))
	$(call window_bad,history_start_write_at_once,the start written at once,port A write and port B read,\
	  1:$(WINDOW_BENCH_SEED))

# The three RTL checks and their bad inputs on the FULL_ONLY RTL, each to its end, failing if one failed
# A check passes when make exits 0 and its own log holds its PASS line.
# The FULL_ONLY RTL with CONTROL.FULL_ONLY off the register reset must fail: the bench reads CONTROL before its
# first write. The w128 RTL carries the same bit and takes the same case.
XCHECK_FULL_ONLY_DESIGN ?= design_metal.json
XCHECK_FULL_ONLY_PREFIX ?= build/full_only/
XCHECK_FULL_ONLY_SOURCES ?= full-only-sources
XCHECK_FULL_ONLY_BAD_DIR ?= $(CURDIR)/build/owncheck$(GRADE_SUFFIX)_full_only/x_reset_full_only_bad
XCHECK_FULL_ONLY_BAD_PATCH = $(CURDIR)/tests/cases/x_reset_full_only_unreset.patch
XCHECK_FULL_ONLY_RTL = $(patsubst $(XCHECK_FULL_ONLY_PREFIX)%,%,$(shell \
  python3 -c "import json; print(' '.join(json.load(open('$(XCHECK_FULL_ONLY_DESIGN)'))['files']))"))

.PHONY: check-x-reset-full-only-bad
check-x-reset-full-only-bad: $(XCHECK_FULL_ONLY_SOURCES)
	rm -rf $(XCHECK_FULL_ONLY_BAD_DIR)
	mkdir -p $(XCHECK_FULL_ONLY_BAD_DIR)
	cp -r $(XCHECK_FULL_ONLY_PREFIX)rtl $(XCHECK_FULL_ONLY_BAD_DIR)/rtl
	patch -p1 -d $(XCHECK_FULL_ONLY_BAD_DIR) < $(XCHECK_FULL_ONLY_BAD_PATCH)
	@if ( $(call xcheck_run,$(addprefix $(XCHECK_FULL_ONLY_BAD_DIR)/,$(XCHECK_FULL_ONLY_RTL)),,$(XCHECK_FULL_ONLY_BAD_DIR),$@) ) \
	    > $(XCHECK_FULL_ONLY_BAD_DIR)/check.log 2>&1; then \
	  cat $(XCHECK_FULL_ONLY_BAD_DIR)/check.log; \
	  echo "$@: FAIL, the RTL without the FULL_ONLY reset passed"; exit 1; \
	fi
	@grep -m 1 "CONTROL reads .* with unknown bits" $(XCHECK_FULL_ONLY_BAD_DIR)/sim.log
	@grep -m 1 "^x_after_reset: FAIL\|FAIL, [0-9]* unknown" $(XCHECK_FULL_ONLY_BAD_DIR)/sim.log
	@echo "$@: PASS, the FULL_ONLY RTL without the FULL_ONLY reset was rejected"

RTL_CHECKS = check-x-reset check-snapshot-handshake check-window-seeds
RTL_CHECKS_FULL_ONLY_DIR = $(CURDIR)/build/owncheck$(GRADE_SUFFIX)_full_only/rtl_checks

# Run the RTL checks and their bad inputs with RTL_SOURCE=$(1), logs in $(2), naming the RTL as $(3)
define rtl_checks
	@rm -rf $(2)
	@mkdir -p $(2)
	+@failed=""; \
	for check in $(foreach check,$(RTL_CHECKS),$(check) $(check)-bad) check-x-reset-full-only-bad; do \
	  echo "== $$check"; \
	  begin=$$(date +%s); \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) RTL_SOURCE=$(1) $$check 2>&1 \
	    | tee $(2)/$$check.log; \
	  status=$${PIPESTATUS[0]}; \
	  seconds=$$(( $$(date +%s) - begin )); \
	  if [ $$status -eq 0 ] && grep -q "^$$check: PASS" $(2)/$$check.log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed="$$failed $$check"; \
	  fi; \
	  printf '%-30s %s %5d s  make exit %d\n' $$check $$verdict $$seconds $$status \
	    >> $(2)/verdicts.txt; \
	done; \
	echo "== verdicts, logs in $(2)"; \
	cat $(2)/verdicts.txt; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; \
	echo "$@: PASS, $(words $(RTL_CHECKS)) checks passed on $(3) and rejected their" \
	  "bad inputs"
endef

.PHONY: rtl-checks-full-only
rtl-checks-full-only: SHELL = /bin/bash
rtl-checks-full-only:
	$(call rtl_checks,full_only,$(RTL_CHECKS_FULL_ONLY_DIR),the FULL_ONLY RTL)

.DEFAULT_GOAL := $(xcheck_default_goal)
