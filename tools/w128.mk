# Synthesis and equivalence of the w128 derivative

w128_tools_default_goal := $(.DEFAULT_GOAL)

W128_SLOW_SRAM = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
W128_SYNTH_DIR = $(CURDIR)/build/synth_w128
W128_SYNTH_NETLIST = $(W128_SYNTH_DIR)/scan_integrator.synth.v
W128_SYNTH_INPUTS = design_w128.json constraints/scan_integrator.sdc constraints/w128/layout.sdc tools/synth_w128.tcl \
  tools/synth_warnings.py tools/README.rst
W128_EQCHECK_DIR = $(CURDIR)/build/eqcheck_w128

# Synthesize the patched copies into $(1), with the same warning check as the block
define run_synthesis_w128
	rm -rf $(1)/stages
	mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_TOP=$(RTL_TOP) SYNTH_SOURCES="$(W128_RTL)" SYNTH_INCLUDES="" SYNTH_PARAMETERS="" \
	  bash -o pipefail -c '$(GATESYN) --run-record $(1)/synth.run.json tools/synth_w128.tcl 2>&1 | tee $(1)/synth.log'
	$(PYTHON) tools/synth_warnings.py $(1)/synth.log tools/README.rst $(RTL_HYPOTHESES) || \
	  { rm -f $(1)/scan_integrator.synth.v; exit 1; }
endef

ifneq ($(GRADE_W128),)

# Redo synthesis when the contents of the copies or of the script change
$(STAMP_DIR)/synth_w128.sha: content-stamps w128-sources
	@bash scripts/content_stamp.sh $@ $(W128_SYNTH_INPUTS) $(W128_RTL)

# Take over the rule of tools.mk for this grade's netlist
# That rule already builds build/synth_w128, and a second recipe would replace it with a warning at every call, so
# its synthesis step is swapped for this target alone. Private keeps the swap off the prerequisites.
$(W128_SYNTH_NETLIST): $(STAMP_DIR)/synth_w128.sha
$(W128_SYNTH_NETLIST): private run_synthesis = $(run_synthesis_w128)

# Compare the netlists with the patched copies and the 512x16 SRAM
# Private keeps these values out of the prerequisites, whose block synthesis stamp reads RTL_FILES and would flip
# between the released files and the copies.
equivalence equivalence-layout: w128-sources
equivalence equivalence-layout: private RTL_FILES = $(W128_RTL)
equivalence equivalence-layout: private SLOW_SRAM = $(W128_SLOW_SRAM)
equivalence: private EQCHECK_DIR = $(W128_EQCHECK_DIR)

endif

.DEFAULT_GOAL := $(w128_tools_default_goal)
