# Deeper-memory derivative
#
# GRADE=w128 builds scan_integrator_w128 from its own patched copies (w128/sources.mk), its own synthesis and its
# layout settings in w128/flow. Every script of the layout and of the own checks reads the SRAM's name from
# SRAM_NAME, which is the 512x16 here and the 256x16 by default.

w128_default_goal := $(.DEFAULT_GOAL)

W128_SRAM_NAME = RM_IHPSG13_2P_512x16_c2_bm_bist

ifneq ($(GRADE_W128),)
export SRAM_NAME = $(W128_SRAM_NAME)
endif

.PHONY: signoff-w128 drc-extra-w128

# Sign-off of the derivative, its own checks, figures and hand-off views
signoff-w128: flow-final flow-image-routed
	$(if $(GRADE_W128),,$(error $@ is a target of GRADE=w128))
	signoff run signoff/scan_integrator_w128.toml -j $(SIGNOFF_JOBS) --out build/signoff/scan_integrator_w128 \
	  $(SIGNOFF_FLAGS) $(SIGNOFF_RELEASE)
	$(MAKE) --no-print-directory w128-checks w128-checks-bad
	$(MAKE) --no-print-directory rtl-checks-w128
	$(MAKE) --no-print-directory check-floorplan-w128 check-floorplan-w128-bad
	$(MAKE) --no-print-directory sram-paths SRAM_PATHS_STAGE=6_final
	$(MAKE) --no-print-directory timing-figures REVISION=w128
	$(MAKE) --no-print-directory handoff check-handoff check-handoff-bad
	$(MAKE) --no-print-directory density-report DENSITY_GDS=$(FLOW_RESULTS)/6_final.gds DENSITY_NAME=w128

# The kit's extra DRC rules on the derivative, in a run of its own
drc-extra-w128:
	$(DRC_EXTRA) signoff/scan_integrator_w128.toml --out $(DRC_EXTRA_DIR)/w128

.DEFAULT_GOAL := $(w128_default_goal)
