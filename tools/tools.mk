# Synthesis and equivalence commands

tools_default_goal := $(.DEFAULT_GOAL)

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# The layout flow runs on laypnr, which takes OpenROAD's Tcl
export OPENROAD_EXE ?= /usr/local/bin/laypnr
PYTHON ?= python3
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELLS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAM = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# Design files, in the order of design.json
design_list = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['$(1)'] or []))")
RTL_TOP = $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['top'])")
RTL_FILES = $(call design_list,files)
design_files := $(RTL_FILES)
RTL_INCLUDES = $(call design_list,inc)

# Synthesis
# HYPOTHESES is set only for trial counts; the netlist for layout takes the RTL's own value.
# Each speed grade is synthesized against the layout constraints at its own clock into a folder of its own.
SYNTH_DIR = $(CURDIR)/build/synth$(GRADE_SUFFIX)
SYNTH_NETLIST = $(SYNTH_DIR)/scan_integrator.synth.v
SYNTH_TRIALS = 12 20
SYNTH_INPUTS = design.json $(RTL_FILES) constraints/scan_integrator.sdc tools/synth.tcl tools/synth_warnings.py \
  tools/README.rst
# The RTL's own hypothesis count, which the netlist for layout takes
RTL_HYPOTHESES = 16

# Synthesize into $(1) with the parameters $(2), for $(3) hypotheses; fail on a warning that tools/README.rst does
# not list for that run
define run_synthesis
	rm -rf $(1)/stages
	mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_GRADE=$(GRADE) SYNTH_TOP=$(RTL_TOP) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	  SYNTH_PARAMETERS="$(2)" bash -o pipefail -c \
	  '$(GATESYN) --run-record $(1)/synth.run.json tools/synth.tcl 2>&1 | tee $(1)/synth.log'
	grep -q "^synth: parameter HYPOTHESES=$(3)$$" $(1)/synth.log || [ "$(3)" = "$(RTL_HYPOTHESES)" ] || \
	  { echo "synthesis: $(1) was not built for $(3) hypotheses"; exit 1; }
	$(PYTHON) tools/synth_warnings.py $(1)/synth.log tools/README.rst $(3) || \
	  { rm -f $(1)/scan_integrator.synth.v; exit 1; }
endef

.PHONY: synth synth-trials
synth: $(SYNTH_NETLIST)

# Redo synthesis when the contents of its inputs change, not their dates
STAMP_DIR = $(CURDIR)/build/stamps$(GRADE_SUFFIX)
$(STAMP_DIR)/synth.sha: content-stamps
	@bash scripts/content_stamp.sh $@ $(SYNTH_INPUTS) $(if $(GRADE_SUFFIX),$(FLOW_SDC))

content-stamps:

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	$(call run_synthesis,$(SYNTH_DIR),,$(RTL_HYPOTHESES))

$(SYNTH_DIR)/h%/scan_integrator.synth.v: $(STAMP_DIR)/synth.sha
	$(call run_synthesis,$(SYNTH_DIR)/h$*,HYPOTHESES=$*,$*)

# The RTL patched with CONTROL.FULL_ONLY, synthesized at the grade's clock for the metal-only revisions'
# equivalence checks. The copies come from eco/full_only/full_only.mk, which the Makefile includes after this file.
METAL_SYNTH_DIR = $(CURDIR)/build/synth_metal$(GRADE_SUFFIX)
METAL_SYNTH_NETLIST = $(METAL_SYNTH_DIR)/scan_integrator.synth.v
.PHONY: synth-metal
synth-metal: $(METAL_SYNTH_NETLIST)

$(STAMP_DIR)/synth_metal.sha: content-stamps full-only-sources
	@bash scripts/content_stamp.sh $@ $(filter-out $(RTL_FILES),$(SYNTH_INPUTS)) $(FULL_ONLY_DIR)/rtl/*.sv \
	  $(if $(GRADE_SUFFIX),$(FLOW_SDC))

$(METAL_SYNTH_NETLIST): RTL_FILES = $(addprefix $(FULL_ONLY_DIR)/,$(design_files))
$(METAL_SYNTH_NETLIST): $(STAMP_DIR)/synth_metal.sha
	$(call run_synthesis,$(METAL_SYNTH_DIR),,$(RTL_HYPOTHESES))

synth-trials: $(SYNTH_NETLIST) $(foreach count,$(SYNTH_TRIALS),$(SYNTH_DIR)/h$(count)/scan_integrator.synth.v)
	@for folder in $(SYNTH_DIR) $(foreach count,$(SYNTH_TRIALS),$(SYNTH_DIR)/h$(count)); do \
	  echo "== $$folder"; cat $$folder/counts.txt; done

# The warning check must reject the release 1.0 log, which holds SV-222, and a log with an unlisted MAP-008
.PHONY: check-synth-warnings-bad
check-synth-warnings-bad:
	@for case in synth_release_1_0 synth_unlisted_warning; do \
	  if $(PYTHON) tools/synth_warnings.py tools/cases/$$case.log tools/README.rst $(RTL_HYPOTHESES) \
	      > build/$$case.check.log 2>&1; then \
	    cat build/$$case.check.log; echo "check-synth-warnings-bad: FAIL, $$case.log passed"; exit 1; \
	  fi; \
	  grep "FAIL" build/$$case.check.log; \
	done
	@grep -q "SV-222 .* lists it as removed" build/synth_release_1_0.check.log
	@grep -q "MAP-008 is not listed" build/synth_unlisted_warning.check.log
	@echo "check-synth-warnings-bad: PASS, both logs were rejected"

# Equivalence of a netlist with the RTL
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the real folder
# with its inputs one level down.
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_HINTS ?= $(SYNTH_DIR)/stages
EQCHECK_DIR = $(CURDIR)/build/eqcheck
EQCHECK_WALL_S = 3600

.PHONY: equivalence
equivalence: $(EQCHECK_NETLIST) design.json $(RTL_FILES)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top $(RTL_TOP) --lib $(SLOW_CELLS) --lib $(SLOW_SRAM) $(addprefix -I ,$(RTL_INCLUDES)) \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES)
	cp $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/net.v
	cp -r $(EQCHECK_HINTS) $(EQCHECK_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(RTL_TOP)'" \
	  "verilog_design2_top: '$(RTL_TOP)'" \
	  "liberty_files: ['$(SLOW_CELLS)', '$(SLOW_SRAM)']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_cfg']" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: 8" \
	  "budget_wall_s: $(EQCHECK_WALL_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml

# Equivalence of the placed netlist with the RTL
# Scan is compared in function mode: scan_en is held low and the scan outputs, which the RTL ties low until the
# chains are stitched, are taken off both sides.
LAYOUT_NETLIST ?= $(FLOW_RESULTS)/3_place.v
EQCHECK_LAYOUT_DIR = $(CURDIR)/build/eqcheck_layout$(GRADE_SUFFIX)
# The stages of the synthesis run whose netlist the layout was made from guide the search. The checker believes
# nothing in them, so the claim is the same; without them the search for the 160 MHz grade's registers took 464 s
# against 112 s with them, each with 8 threads beside a sign-off run.
LAYOUT_HINTS ?= $(if $(NETLIST),$(dir $(NETLIST))stages,$(SYNTH_DIR)/stages)

.PHONY: equivalence-layout
equivalence-layout: $(LAYOUT_NETLIST) design.json $(RTL_FILES)
	rm -rf $(EQCHECK_LAYOUT_DIR)
	mkdir -p $(EQCHECK_LAYOUT_DIR)/in
	@[ -d $(LAYOUT_HINTS) ] || { echo "equivalence-layout: no synthesis stages in $(LAYOUT_HINTS)"; exit 1; }
	cp -r $(LAYOUT_HINTS) $(EQCHECK_LAYOUT_DIR)/in/stages
	$(GATESYN) ref --top $(RTL_TOP) --lib $(SLOW_CELLS) --lib $(SLOW_SRAM) $(addprefix -I ,$(RTL_INCLUDES)) \
	  --remove-port scan_out --findings $(EQCHECK_LAYOUT_DIR)/in/ref.findings -o $(EQCHECK_LAYOUT_DIR)/in/ref.v $(RTL_FILES)
	$(PYTHON) scripts/drop_port.py scan_out $(LAYOUT_NETLIST) $(EQCHECK_LAYOUT_DIR)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(RTL_TOP)'" \
	  "verilog_design2_top: '$(RTL_TOP)'" \
	  "liberty_files: ['$(SLOW_CELLS)', '$(SLOW_SRAM)']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_cfg']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 8" \
	  "budget_wall_s: $(EQCHECK_WALL_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  > $(EQCHECK_LAYOUT_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_LAYOUT_DIR)) && $(EQCHECK) --config job.yaml

# The same job on the placed netlist with its first XOR gate drawn as an OR (tests/cases/layout_xor_as_or.sed)
# must end as not equivalent, exit 1, with the hints in place. It reads the inputs that equivalence-layout wrote.
EQCHECK_LAYOUT_BAD_DIR = $(CURDIR)/build/eqcheck_layout_bad$(GRADE_SUFFIX)

.PHONY: equivalence-layout-bad
equivalence-layout-bad:
	@[ -f $(EQCHECK_LAYOUT_DIR)/job.yaml ] || { echo "equivalence-layout-bad: FAIL, run equivalence-layout first"; exit 1; }
	rm -rf $(EQCHECK_LAYOUT_BAD_DIR)
	mkdir -p $(EQCHECK_LAYOUT_BAD_DIR)/in
	cp -r $(EQCHECK_LAYOUT_DIR)/in/ref.v $(EQCHECK_LAYOUT_DIR)/in/ref.v.boxes $(EQCHECK_LAYOUT_DIR)/in/stages \
	  $(EQCHECK_LAYOUT_BAD_DIR)/in
	cp $(EQCHECK_LAYOUT_DIR)/job.yaml $(EQCHECK_LAYOUT_BAD_DIR)
	sed -f tests/cases/layout_xor_as_or.sed $(EQCHECK_LAYOUT_DIR)/in/net.v > $(EQCHECK_LAYOUT_BAD_DIR)/in/net.v
	@if cmp -s $(EQCHECK_LAYOUT_DIR)/in/net.v $(EQCHECK_LAYOUT_BAD_DIR)/in/net.v; then \
	  echo "equivalence-layout-bad: FAIL, layout_xor_as_or.sed changed nothing"; exit 1; fi
	@cd $$(realpath $(EQCHECK_LAYOUT_BAD_DIR)) && { $(EQCHECK) --config job.yaml; status=$$?; }; \
	  if [ $$status -eq 1 ]; then echo "equivalence-layout-bad: PASS, the netlist with an OR for an XOR is not equivalent"; \
	  else echo "equivalence-layout-bad: FAIL, the checker ended with exit $$status, not 1"; exit 1; fi

.DEFAULT_GOAL := $(tools_default_goal)
