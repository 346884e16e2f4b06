# Scan integrator build

# Speed grade
# GRADE=160 builds the 160 MHz grade from the same RTL, with its own constraints, layout settings and folders, so
# that the results of the 137.5 MHz block stay beside it.
GRADE ?= 137
ifeq ($(GRADE),137)
  GRADE_SUFFIX =
  GRADE_CONSTRAINTS = constraints
  FLOW_SDC ?= $(CURDIR)/constraints/scan_integrator.sdc
else ifeq ($(GRADE),160)
  GRADE_SUFFIX = _160
  GRADE_CONSTRAINTS = constraints/grade_160
  FLOW_SDC ?= $(CURDIR)/constraints/grade_160/layout.sdc
else ifeq ($(GRADE),compact)
  GRADE_SUFFIX = _compact
  GRADE_CONSTRAINTS = constraints/compact
  FLOW_SDC ?= $(CURDIR)/constraints/compact/layout.sdc
else ifeq ($(GRADE),w128)
  GRADE_SUFFIX = _w128
  GRADE_CONSTRAINTS = constraints/w128
  FLOW_SDC ?= $(CURDIR)/constraints/w128/layout.sdc
else
  $(error GRADE is '$(GRADE)', not 137, 160, compact or w128)
endif
# GRADE=compact builds the compact derivative: the 137.5 MHz block with CONTROL.FULL_ONLY in a narrower slot, from
# the netlist of the base-metal revision, with its own layout settings in compact/flow (Scan integrator
# specification, Compact floorplan). GRADE=w128 builds the deeper-memory derivative scan_integrator_w128 from its
# own patched copies of the RTL (w128/sources.mk), with its own synthesis (tools/w128.mk) and layout settings in
# w128/flow. GRADE_160, GRADE_COMPACT and GRADE_W128 name them for the rules below.
GRADE_160 = $(filter 160,$(GRADE))
GRADE_COMPACT = $(filter compact,$(GRADE))
GRADE_W128 = $(filter w128,$(GRADE))
DESIGN_JSON = design$(GRADE_SUFFIX).json
FLOW_CONFIG = $(if $(GRADE_COMPACT),$(CURDIR)/compact/flow/config.mk,$(if \
  $(GRADE_W128),$(CURDIR)/w128/flow/config.mk,$(CURDIR)/flow/config$(GRADE_SUFFIX).mk))
FLOW_WORK ?= $(CURDIR)/build/orfs$(GRADE_SUFFIX)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/scan_integrator/base

include tools/tools.mk
include tools/reset_xcheck.mk
include scripts/signoff/signoff.mk
include scripts/report/report.mk
include scripts/signoff/spare_cells.mk
include scripts/report/density.mk
include formal/formal.mk
include eco/full_only/full_only.mk
include eco/full_only/bench.mk
include eco/metal/metal.mk
include compact/compact.mk
include compact/checks.mk
include w128/sources.mk
include w128/checks.mk
include w128/bench.mk
include tools/w128.mk
include w128/w128.mk
include scripts/ci.mk

.DEFAULT_GOAL := flow-place

# Layout flow
# The flow's own synthesis is replaced by the netlist below, so its copies of
# netlist and constraints are made here and never remade by the flow. A
# change to the flow's settings or scripts starts the stages again.
NETLIST ?= $(if $(GRADE_COMPACT),$(CURDIR)/build/synth_metal/scan_integrator.synth.v,$(SYNTH_NETLIST))
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=6 \
  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(FLOW_SDC) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Redo the layout when the contents of the netlist, the constraints or the flow scripts change, not their dates
# The 137.5 MHz block and the w128 derivative do not read the settings of the 160 MHz grade, and each derivative
# reads only its own.
FLOW_FILES = $(if $(GRADE_160)$(GRADE_COMPACT),$(wildcard flow/*),$(filter-out flow/config_160.mk,$(wildcard flow/*))) \
  $(if $(GRADE_COMPACT),$(wildcard compact/flow/*) compact/base_edge_pins.txt,$(if \
  $(GRADE_W128),$(wildcard w128/flow/*)))

# The compact derivative's netlist is the base-metal revision's, built once at 137.5 MHz and shared
ifneq ($(GRADE_COMPACT),)
.PHONY: compact-netlist
compact-netlist:
	$(MAKE) --no-print-directory GRADE=137 synth-metal

$(NETLIST): compact-netlist
endif

$(STAMP_DIR)/flow.sha: $(NETLIST) content-stamps
	@bash scripts/content_stamp.sh $@ $(NETLIST) constraints/scan_integrator.sdc $(FLOW_SDC) $(FLOW_FILES)

$(FLOW_RESULTS)/1_synth.odb: $(STAMP_DIR)/flow.sha
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	$(if $(GRADE_COMPACT)$(GRADE_W128),{ cat constraints/scan_integrator.sdc; sed '/^source /d' $(FLOW_SDC); },$(if \
	  $(GRADE_SUFFIX),{ echo "set constraint_grade $(GRADE)"; cat constraints/scan_integrator.sdc; },cat $(FLOW_SDC))) \
	  > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

$(FLOW_RESULTS)/1_constraints.ok: $(FLOW_RESULTS)/1_synth.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/constraints.tcl RUN_LOG_NAME_STEM=1_constraints
	touch $@

# Stages, each restarting from the database that the one before saved
.PHONY: flow-floorplan flow-macros flow-pdn flow-scan flow-global-place flow-place flow-cts flow-global-route flow-route \
  flow-final \
  flow-clean
flow-floorplan: $(FLOW_RESULTS)/1_constraints.ok
	$(FLOW) $(FLOW_RESULTS)/2_1_floorplan.odb

flow-macros: $(FLOW_RESULTS)/1_constraints.ok
	$(FLOW) $(FLOW_RESULTS)/2_2_floorplan_macro.odb

flow-pdn: $(FLOW_RESULTS)/1_constraints.ok
	$(FLOW) $(FLOW_RESULTS)/2_floorplan.odb

flow-scan: $(FLOW_RESULTS)/1_constraints.ok
	$(FLOW) $(FLOW_RESULTS)/3_2_place_iop.odb

flow-global-place: $(FLOW_RESULTS)/1_constraints.ok
	$(FLOW) $(FLOW_RESULTS)/3_3_place_gp.odb

flow-place: $(FLOW_RESULTS)/1_constraints.ok
	$(FLOW) $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc

flow-cts: $(FLOW_RESULTS)/1_constraints.ok
	$(FLOW) $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc

flow-global-route: $(FLOW_RESULTS)/1_constraints.ok
	$(FLOW) $(FLOW_RESULTS)/5_1_grt.odb

flow-route: $(FLOW_RESULTS)/1_constraints.ok
	$(FLOW) $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc

# Final database, DEF, netlist and the GDS merged with the SRAM layouts
flow-final: $(FLOW_RESULTS)/1_constraints.ok
	$(FLOW) $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc

flow-clean:
	rm -rf $(FLOW_WORK)

# Trial global route for the congestion of the placement
.PHONY: flow-congestion
flow-congestion: flow-place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=3_place_congestion

# Placed timing at the slow corner in function mode
.PHONY: flow-timing
flow-timing: flow-place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_place_func \
	  CORNERS=slow FUNC_SDC=$(CURDIR)/constraints/func.sdc

# Worst paths into the SRAMs and out of their read data at a stage, slow corner in function mode
SRAM_PATHS_STAGE ?= 5_1_grt
.PHONY: sram-paths
sram-paths:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/report/sram_paths.tcl RUN_LOG_NAME_STEM=sram_paths_$(SRAM_PATHS_STAGE) \
	  CORNERS=slow SRAM_PATHS_STAGE=$(SRAM_PATHS_STAGE) SRAM_PATHS_SDC=$(CURDIR)/$(GRADE_CONSTRAINTS)/func.sdc

# Layout picture and floorplan targets
PLACED_DEF ?= $(FLOW_RESULTS)/3_5_place_dp.def
LAYOUT_IMAGE ?= $(CURDIR)/build/scan_integrator$(GRADE_SUFFIX)_placed.png

ROUTED_DEF ?= $(HANDOFF_RESULTS)/6_final.def
ROUTED_IMAGE ?= $(CURDIR)/build/scan_integrator$(GRADE_SUFFIX)_routed.png

.PHONY: flow-image flow-image-routed check-floorplan check-floorplan-cases
flow-image: flow-place
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$(LAYOUT_IMAGE) IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_image.tcl

flow-image-routed: flow-final
	LAYOUT_DEF=$(ROUTED_DEF) LAYOUT_IMAGE=$(ROUTED_IMAGE) IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_image.tcl

check-floorplan: flow-place
	FLOW_CONFIG=flow/config.mk LAYOUT_DEF=$(PLACED_DEF) openroad -exit -no_splash scripts/check_floorplan.tcl

# A south pin must fail the check
check-floorplan-cases:
	@echo "Checking that tests/cases/south_pin.def is rejected"
	@if FLOW_CONFIG=flow/config.mk LAYOUT_DEF=tests/cases/south_pin.def \
	    openroad -exit -no_splash scripts/check_floorplan.tcl > build/south_pin.log 2>&1; then \
	  echo "south_pin.def passed the floorplan check"; exit 1; \
	fi
	@grep "res_valid is on the south edge" build/south_pin.log
	@echo "south_pin.def: rejected for its south pin"

# Landing checks, as .ci/run calls them
.PHONY: ci
ci:
	bash scripts/ci.sh

# Whole sign-off, from the netlist to GDS and the hand-off views: both revisions of the 137.5 MHz block, the
# 160 MHz grade, each with its metal-only revision, the compact derivative and the deeper-memory derivative.
# SIGNOFF_GRADES=137, 160, compact or w128 takes one of them.
SIGNOFF_GRADES ?= 137 160 compact w128
SIGNOFF_ALL_GRADES = 137 160 compact w128
SIGNOFF_OUT ?= build/signoff/scan_integrator-base
SIGNOFF_JOBS ?= 12
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
# --release applies the release bars, under which nothing may be open. It compares the figures with
# runs/signoff.csv, so the record must come from an earlier run without it.
SIGNOFF_RELEASE ?=
SIGNOFF_LOG_DIR = $(CURDIR)/build/signoff/lanes

# Run the 137.5 MHz block's four revisions in one lane and the other grades in order in a second lane beside it,
# each sign-off with 8 jobs. The layouts and views that both lanes read are built first, so that no two makes
# build the same file.
.PHONY: signoff signoff-137 signoff-160 signoff-prologue
signoff-prologue:
	$(MAKE) --no-print-directory GRADE=137 full-only-sources w128-sources $(if $(filter 137 160 compact,$(SIGNOFF_GRADES)),\
	  flow-final handoff synth-metal)

signoff: signoff-prologue
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@rm -f $(SIGNOFF_LOG_DIR)/*.failed
	@run_lane() { \
	  name=$$1; shift; \
	  for grade in "$$@"; do \
	    echo "== sign-off with GRADE=$$grade" >> $(SIGNOFF_LOG_DIR)/$$name.log; \
	    $(MAKE) --no-print-directory GRADE=$$grade SIGNOFF_JOBS=8 signoff-$$grade >> $(SIGNOFF_LOG_DIR)/$$name.log 2>&1 \
	      || touch $(SIGNOFF_LOG_DIR)/$$grade.failed; \
	    echo "signoff: GRADE=$$grade done at $$(date -u +%H:%M:%S), $$(test -f $(SIGNOFF_LOG_DIR)/$$grade.failed \
	      && echo FAIL || echo PASS)"; \
	  done; \
	}; \
	rm -f $(SIGNOFF_LOG_DIR)/block.log $(SIGNOFF_LOG_DIR)/derivatives.log; \
	echo "signoff: lanes logged in $(SIGNOFF_LOG_DIR)"; \
	run_lane block $(filter 137,$(SIGNOFF_GRADES)) & \
	run_lane derivatives $(filter-out 137,$(SIGNOFF_GRADES)) & \
	wait; \
	grep -h "^SIGNOFF " $(SIGNOFF_LOG_DIR)/block.log $(SIGNOFF_LOG_DIR)/derivatives.log; \
	failed="$$(cd $(SIGNOFF_LOG_DIR) && ls *.failed 2>/dev/null | sed 's/\.failed$$//' | tr '\n' ' ')"; \
	if [ "$(SIGNOFF_GRADES)" = "$(SIGNOFF_ALL_GRADES)" ] && [ -n "$(RECORDED_DEFS)" ]; then \
	  $(MAKE) --no-print-directory compare-recorded-defs compare-recorded-defs-bad || failed="$$failed recorded-defs"; \
	elif [ "$(SIGNOFF_GRADES)" = "$(SIGNOFF_ALL_GRADES)" ]; then \
	  echo "signoff: the DEFs were not compared with a record, RECORDED_DEFS names no list"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL with GRADE=$$failed"; exit 1; fi; \
	echo "signoff: PASS with GRADE=$(SIGNOFF_GRADES)"

# The layouts must come out byte for byte as the DEFs that RECORDED_DEFS lists: the eight of run 41, the record of
# the layouts with the history writer's start write, written with sha256sum from that run's build folder
RECORDED_DEFS ?= runs/41-defs.sha256

.PHONY: compare-recorded-defs compare-recorded-defs-bad
compare-recorded-defs:
	@[ -n "$(RECORDED_DEFS)" ] || { echo "compare-recorded-defs: FAIL, RECORDED_DEFS names no list"; exit 1; }
	sha256sum --check --strict $(RECORDED_DEFS)
	@echo "compare-recorded-defs: PASS, the $$(wc -l < $(RECORDED_DEFS)) DEFs equal those of $(RECORDED_DEFS)"

# A list with the first DEF's hash changed must fail on that DEF
compare-recorded-defs-bad:
	@[ -n "$(RECORDED_DEFS)" ] || { echo "compare-recorded-defs-bad: FAIL, RECORDED_DEFS names no list"; exit 1; }
	@mkdir -p build/recorded_defs_bad
	sed '1{s/^0/1/;t;s/^./0/}' $(RECORDED_DEFS) > build/recorded_defs_bad/defs.sha256
	@if cmp -s $(RECORDED_DEFS) build/recorded_defs_bad/defs.sha256; then \
	  echo "compare-recorded-defs-bad: FAIL, the edit changed nothing"; exit 1; \
	fi
	@if sha256sum --check --strict build/recorded_defs_bad/defs.sha256 > build/recorded_defs_bad/check.log 2>&1; then \
	  echo "compare-recorded-defs-bad: FAIL, the changed hash passed"; exit 1; \
	fi
	@grep -F "$$(sed -n '1s/^[0-9a-f]*  //p' $(RECORDED_DEFS)): FAILED" build/recorded_defs_bad/check.log
	@echo "compare-recorded-defs-bad: PASS, the changed hash was rejected"

signoff-137: flow-final flow-image-routed
	signoff run signoff/scan_integrator.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) $(SIGNOFF_RELEASE)
	$(MAKE) --no-print-directory own-checks own-checks-bad
	$(MAKE) --no-print-directory timing-figures REVISION=base
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory handoff check-handoff check-handoff-bad
	$(MAKE) --no-print-directory handoff check-handoff HANDOFF_REVISION=eco
	$(MAKE) --no-print-directory density-report density-report-bad
	$(MAKE) --no-print-directory density-report DENSITY_GDS=$(ECO_RESULTS)/6_final.gds DENSITY_NAME=eco
	$(MAKE) --no-print-directory metal-release METAL_REVISION=base
	$(MAKE) --no-print-directory check-spare-cells-metal-bad
	$(MAKE) --no-print-directory full-only-bench-bad proof-full-only proof-full-only-bad
	$(MAKE) --no-print-directory metal-release METAL_REVISION=eco

# The kit's extra DRC rules on the three layouts, each in a run of its own with four jobs
# Run it after make signoff, with make -j 3, so that the three runs go side by side. About 20 minutes each.
DRC_EXTRA_DIR = build/drc_extra
DRC_EXTRA = signoff run -D decks=extra --only drc -j 4
.PHONY: drc-extra drc-extra-base drc-extra-eco drc-extra-160
drc-extra: drc-extra-base drc-extra-eco drc-extra-160

drc-extra-base drc-extra-eco:
	$(DRC_EXTRA) signoff/scan_integrator.toml -D variant=$(subst drc-extra-,,$@) --out $(DRC_EXTRA_DIR)/$(subst drc-extra-,,$@)

drc-extra-160:
	$(DRC_EXTRA) signoff/scan_integrator_160.toml --out $(DRC_EXTRA_DIR)/grade_160

# ECO revision on the routed base
# The ECO starts from the base's final database and never writes into the base results. It has no rule that
# rebuilds the base, so run flow-final first. The base DEF is copied beside it as the start of the frozen checks.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/scan_integrator/eco
ECO_START_DEF = $(CURDIR)/build/eco/base_6_final.def
ECO_SPEF_DIR ?= $(CURDIR)/build/signoff/scan_integrator-base/parasitics
# Repair hold to 30 ps beyond the uncertainty, since the new nets are only estimated until sign-off extracts them
ECO_HOLD_MARGIN ?= 0.03
ECO_SDC = $(CURDIR)/eco/layout.sdc
ECO_FLOW = $(FLOW) FLOW_VARIANT=eco BASE_RESULTS=$(FLOW_RESULTS) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SDC_FILE=$(ECO_SDC) ECO_RCX_RULES=$(RCX_RULES) ECO_TECH_LEF=$(EXTRACT_TECH_LEF)

.PHONY: eco eco-signoff
eco: $(ECO_RESULTS)/6_final.gds

# Redo the ECO when the contents of the base result or of the ECO files change
$(STAMP_DIR)/eco.sha: $(FLOW_RESULTS)/6_final.def content-stamps
	@bash scripts/content_stamp.sh $@ $(FLOW_RESULTS)/6_final.def $(filter-out eco/full_only eco/metal,$(wildcard eco/*)) $(FLOW_SDC)

$(ECO_RESULTS)/6_1_fill.odb: $(STAMP_DIR)/eco.sha
	mkdir -p $(ECO_RESULTS) $(dir $(ECO_START_DEF))
	cp $(FLOW_RESULTS)/6_final.def $(ECO_START_DEF)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds

# The frozen checks compare with the base, and the hold buffers may take 8% of the cell area. The own checks of the
# layout run on the ECO revision too, into a folder of their own.
eco-signoff: eco
	signoff run signoff/scan_integrator.toml -D variant=eco -j $(SIGNOFF_JOBS) --out build/signoff/scan_integrator-eco \
	  $(SIGNOFF_FLAGS) $(SIGNOFF_RELEASE)
	$(MAKE) --no-print-directory check-hold-share check-clock-tree check-scan-shift check-x-reset-netlist check-reset-choices \
	  check-spare-cells OWN_RESULTS=$(ECO_RESULTS) OWN_DIR=$(CURDIR)/build/owncheck/eco HOLD_SHARE_LIMIT_PCT=8 \
	  SCAN_CHAIN_LIST=$(FLOW_RESULTS)/scan_chains.txt
	$(MAKE) --no-print-directory timing-figures REVISION=eco

# Metal-only change through spare cells, a trial on the routed base
# It reconnects a spare buffer and a spare inverter pair, routes the changed nets again and changes no cell. Its
# sign-off holds every layer below the first metal to the base DEF, which is copied beside it.
TRIAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/scan_integrator/spare_trial
TRIAL_START_DEF = $(CURDIR)/build/spare_trial/base_6_final.def
TRIAL_FLOW = $(FLOW) FLOW_VARIANT=spare_trial BASE_RESULTS=$(FLOW_RESULTS) TRIAL_SDC_FILE=$(FLOW_SDC) \
  TRIAL_BUFFER_GROUP=t0704 TRIAL_INVERTER_GROUP=t0703 TRIAL_MIN_SPAN_UM=150 TRIAL_REACH_UM=60 TRIAL_MIN_SLACK_NS=1.0

.PHONY: spare-trial spare-trial-signoff
spare-trial: $(TRIAL_RESULTS)/6_final.gds

$(STAMP_DIR)/spare_trial.sha: $(FLOW_RESULTS)/6_final.def content-stamps
	@bash scripts/content_stamp.sh $@ $(FLOW_RESULTS)/6_final.def $(wildcard spare_trial/*) $(FLOW_SDC)

$(TRIAL_RESULTS)/6_1_fill.odb: $(STAMP_DIR)/spare_trial.sha
	mkdir -p $(TRIAL_RESULTS) $(dir $(TRIAL_START_DEF))
	cp $(FLOW_RESULTS)/6_final.def $(TRIAL_START_DEF)
	$(TRIAL_FLOW) run RUN_SCRIPT=$(CURDIR)/spare_trial/trial.tcl RUN_LOG_NAME_STEM=6_0_trial

$(TRIAL_RESULTS)/6_final.gds: $(TRIAL_RESULTS)/6_1_fill.odb
	cp $(TRIAL_RESULTS)/6_1_fill.sdc $(TRIAL_RESULTS)/6_final.sdc
	$(TRIAL_FLOW) do-6_report do-gds

spare-trial-signoff: spare-trial
	signoff run signoff/scan_integrator.toml -D variant=spare_trial -j 8 --out build/signoff/scan_integrator-spare_trial

# 160 MHz grade
# The grade drops into the place of the 137.5 MHz block, so its pins, pin order and outline are compared with the
# base DEF built from the same commit, which the base flow makes here first.
GRADE_START_DEF = $(CURDIR)/build/grade_160/base_6_final.def
BASE_FINAL_DEF = $(CURDIR)/build/orfs/results/ihp-sg13g2/scan_integrator/base/6_final.def
GRADE_OWN_CHECKS = check-x-reset-netlist check-snapshot-handshake check-clock-tree check-hold-share check-utilization \
  check-topmetal2 check-scan-shift check-reset-choices check-spare-cells

.PHONY: grade-start
grade-start:
	$(if $(GRADE_SUFFIX),,$(error grade-start is a target of GRADE=160))
	$(MAKE) --no-print-directory GRADE=137 flow-final
	mkdir -p $(dir $(GRADE_START_DEF))
	cp $(BASE_FINAL_DEF) $(GRADE_START_DEF)

signoff-160: flow-final flow-image-routed grade-start
	signoff run signoff/scan_integrator_160.toml -j $(SIGNOFF_JOBS) --out build/signoff/scan_integrator_160 $(SIGNOFF_FLAGS) \
	  $(SIGNOFF_RELEASE)
	$(MAKE) --no-print-directory grade-checks grade-checks-bad
	$(MAKE) --no-print-directory timing-figures REVISION=160
	$(MAKE) --no-print-directory handoff check-handoff check-handoff-bad
	$(MAKE) --no-print-directory GRADE=137 handoff
	$(MAKE) --no-print-directory compare-grade-views compare-grade-views-bad
	$(MAKE) --no-print-directory density-report DENSITY_GDS=$(FLOW_RESULTS)/6_final.gds DENSITY_NAME=grade_160
	$(MAKE) --no-print-directory metal-release

# The grade's abstract and pin order against the 137.5 MHz base's from the same commit
BASE_HANDOFF = $(CURDIR)/build/handoff/base

.PHONY: compare-grade-views compare-grade-views-bad
compare-grade-views:
	$(PYTHON) scripts/compare_lef.py $(BASE_HANDOFF)/scan_integrator.lef $(HANDOFF_DIR)/scan_integrator.lef
	cmp $(BASE_HANDOFF)/scan_integrator.pin_order.txt $(HANDOFF_DIR)/scan_integrator.pin_order.txt
	@echo "compare-grade-views: PASS, pin order files equal"

# An abstract with one pin moved a track must fail
compare-grade-views-bad:
	@mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/lef_moved_pin.sed $(HANDOFF_DIR)/scan_integrator.lef > $(HANDOFF_BAD)/moved_pin.lef
	@if $(PYTHON) scripts/compare_lef.py $(BASE_HANDOFF)/scan_integrator.lef $(HANDOFF_BAD)/moved_pin.lef \
	    > $(HANDOFF_BAD)/moved_pin.log 2>&1; then \
	  echo "compare-grade-views-bad: FAIL, lef_moved_pin.sed passed"; exit 1; \
	fi
	@grep "pins differ in direction, use or shape: cell_dwell\[4\]" $(HANDOFF_BAD)/moved_pin.log
	@echo "compare-grade-views-bad: PASS, the moved pin was rejected"

# Own checks of the grade, and each of them on its bad input with the grade's settings
.PHONY: grade-checks grade-checks-bad
grade-checks grade-checks-bad:
	$(if $(GRADE_SUFFIX),,$(error $@ is a target of GRADE=160))
	@failed=""; \
	for check in $(if $(filter grade-checks,$@),$(GRADE_OWN_CHECKS),$(addsuffix -bad,$(GRADE_OWN_CHECKS))); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; \
	echo "$@: PASS"

# The RTL of this commit without the beat-gate change against the netlist of release 1.1
# Release 1.1 is synthesized from its own commit, and this RTL, with the beat clock gate opened on a write again by
# tests/cases/beat_gate_on_write.patch, is proved equal to it. The gate change itself pairs no register by its
# clock with release 1.1, and is left to simulation.
RELEASE_1_1 = 6391d10
EQUIVALENCE_1_1_DIR = $(CURDIR)/build/equivalence_1_1

.PHONY: equivalence-release-1-1
equivalence-release-1-1:
	rm -rf $(EQUIVALENCE_1_1_DIR)
	mkdir -p $(EQUIVALENCE_1_1_DIR)/release $(EQUIVALENCE_1_1_DIR)/current
	git archive $(RELEASE_1_1) | tar -x -C $(EQUIVALENCE_1_1_DIR)/release
	$(MAKE) --no-print-directory -C $(EQUIVALENCE_1_1_DIR)/release synth
	git archive HEAD | tar -x -C $(EQUIVALENCE_1_1_DIR)/current
	patch -p1 -d $(EQUIVALENCE_1_1_DIR)/current < tests/cases/beat_gate_on_write.patch
	$(MAKE) --no-print-directory -C $(EQUIVALENCE_1_1_DIR)/current equivalence \
	  EQCHECK_NETLIST=$(EQUIVALENCE_1_1_DIR)/release/build/synth/scan_integrator.synth.v \
	  EQCHECK_HINTS=$(EQUIVALENCE_1_1_DIR)/release/build/synth/stages

# Picture for the README, made from the routed layout and reduced to 640 px and 32 colours
.PHONY: doc-image
doc-image: flow-image-routed
	convert $(ROUTED_IMAGE) -resize 640x -colors 32 doc/images/$(notdir $(ROUTED_IMAGE))

# Scan chain targets: count, clocks, balance and chain ends
.PHONY: check-scan-chains check-scan-chains-cases
check-scan-chains: flow-place
	python3 scripts/check_scan_chains.py $(FLOW_RESULTS)/scan_chains.txt

check-scan-chains-cases:
	@if python3 scripts/check_scan_chains.py tests/cases/scan_chains_mixed.txt > build/scan_chains_mixed.log 2>&1; then \
	  echo "scan_chains_mixed.txt passed the scan chain check"; exit 1; \
	fi
	@grep "chain 1 mixes clocks" build/scan_chains_mixed.log
	@grep "chain 2 ends on a synchronizer's first stage" build/scan_chains_mixed.log
	@echo "scan_chains_mixed.txt: rejected"

# Hand-off views of a routed revision
# make handoff check-handoff takes the base revision and HANDOFF_REVISION=eco the ECO revision, each from its own
# results folder into a folder of its own, and each with its own constraints.
HANDOFF_REVISION ?= base
ifeq ($(filter $(HANDOFF_REVISION),base eco base_metal eco_metal grade_metal),)
  $(error HANDOFF_REVISION is '$(HANDOFF_REVISION)', not base, eco or a metal-only revision)
endif
HANDOFF_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/scan_integrator/$(HANDOFF_REVISION)
ifneq ($(notdir $(HANDOFF_RESULTS)),$(HANDOFF_REVISION))
  $(error HANDOFF_RESULTS holds revision $(notdir $(HANDOFF_RESULTS)) and HANDOFF_REVISION is $(HANDOFF_REVISION))
endif
HANDOFF_DIR ?= $(CURDIR)/build/handoff$(GRADE_SUFFIX)/$(HANDOFF_REVISION)
HANDOFF_SCRATCH ?= $(CURDIR)/build/handoff_scratch$(GRADE_SUFFIX)/$(HANDOFF_REVISION)
HANDOFF_BAD ?= $(CURDIR)/build/handoff_bad$(GRADE_SUFFIX)/$(HANDOFF_REVISION)
HANDOFF_DEF = $(HANDOFF_RESULTS)/6_final.def
HANDOFF_SDC_DIR = $(if $(filter eco eco_metal,$(HANDOFF_REVISION)),eco,$(GRADE_CONSTRAINTS))
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast
corner_slow = slow_1p08V_125C
corner_typ = typ_1p20V_25C
corner_fast = fast_1p32V_m40C
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/scan_integrator_$(corner_$(corner)).spef)
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/scan_integrator_$(corner_$(corner)).lib)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/scan_integrator.$(mode).sdc)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/scan_integrator.,gds lef v pin_order.txt spare_cells.rst) \
  $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS)
view_results = $(HANDOFF_SCRATCH)/$(1)/results/ihp-sg13g2/scan_integrator/base
HANDOFF_STA = sta -no_init -no_splash -threads 2 -exit
HANDOFF_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) NUM_CORES=2

.PHONY: handoff check-handoff check-handoff-bad handoff-clean
handoff: $(HANDOFF_VIEWS)

# Keep the exit status of each session through the pipe into its log
$(HANDOFF_DIR)/% $(HANDOFF_SCRATCH)/%: SHELL = /bin/bash
$(HANDOFF_DIR)/% $(HANDOFF_SCRATCH)/%: .SHELLFLAGS = -o pipefail -c

# Extraction rules of each corner
# The kit's pattern rules are nominal. Its rules made from magic's tables (ihp-sg13g2.min, nom and
# max.magic.rules) order the corners, but give this block 2.3 to 2.9 times the wire capacitance of the pattern
# rules, with four times their coupling between Metal2 wires at minimum spacing, over five times the
# parallel-plate value of the kit's layer stack. Every corner therefore takes the pattern rules, and the slow and
# fast corners scale the extracted capacitance by 1.12 and 0.88 for maximum and minimum RC, as sign-off does.
# The router has no command that scales extracted parasitics, so flow/scale_spef.py scales the written SPEF.
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
EXTRACT_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
capacitance_scale_slow = 1.12
capacitance_scale_typ = 1.0
capacitance_scale_fast = 0.88

# Extract one corner's parasitics
# The script loads the design as the flow's final report does, from a results folder that links the routed
# database and its constraints.
$(HANDOFF_SCRATCH)/extract_%/scan_integrator.spef: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.sdc \
    flow/extract.tcl flow/scale_spef.py
	rm -rf $(@D)
	mkdir -p $(call view_results,extract_$*)
	ln -s $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.sdc $(call view_results,extract_$*)
	EXTRACT_RULES=$(RCX_RULES) EXTRACT_TECH_LEF=$(EXTRACT_TECH_LEF) EXTRACT_SPEF=$(@D)/nominal.spef \
	  $(HANDOFF_FLOW) WORK_HOME=$(@D) \
	  run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=extract | grep -v '^\[INFO \(ODB\|RCX\)'
	$(PYTHON) flow/scale_spef.py $(@D)/nominal.spef $@ $(capacitance_scale_$*)
	grep -q '^\*DESIGN "scan_integrator"' $@

# Write one mode's constraints
# The session reads the repository's constraints on the hand-off netlist and parasitics, and the generated file
# names the register clock pins that they chose as references.
$(HANDOFF_DIR)/scan_integrator.%.sdc: $(HANDOFF_SDC_DIR)/%.sdc constraints/%.sdc constraints/scan_integrator.sdc \
    scripts/handoff_sdc.tcl scripts/handoff_session.tcl $(HANDOFF_DIR)/scan_integrator.v \
    $(HANDOFF_DIR)/scan_integrator_$(corner_slow).spef $(HANDOFF_DIR)/scan_integrator_$(corner_fast).spef
	mkdir -p $(HANDOFF_SCRATCH)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_REVISION=$(HANDOFF_REVISION) HANDOFF_GRADE=$(GRADE) HANDOFF_MODE=$* \
	  HANDOFF_SOURCE_SDC=$(HANDOFF_SDC_DIR)/$*.sdc HANDOFF_SDC=$@.new \
	  $(HANDOFF_STA) scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_SCRATCH)/sdc_$*.log | grep -v '^Warning'
	mv $@.new $@

# Constraints of the Liberty views
# The views are timed in function mode, without the set_driving_cell lines, which the timing model would
# otherwise count into every arc.
$(HANDOFF_SCRATCH)/abstract.sdc: $(HANDOFF_DIR)/scan_integrator.func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# Write one corner's abstract
# The flow's abstract step writes each Liberty view in a session of its own with one corner loaded, because with
# several corners loaded every view gets the slow corner's clock-to-output. The step reads 6_final.sdc and
# 6_final.spef from its results folder, so each corner gets a folder that links the routed database, the
# corner's parasitics and the constraints.
$(HANDOFF_SCRATCH)/%/scan_integrator.lib: $(HANDOFF_RESULTS)/6_final.odb \
    $(HANDOFF_SCRATCH)/extract_%/scan_integrator.spef $(HANDOFF_SCRATCH)/abstract.sdc
	rm -rf $(HANDOFF_SCRATCH)/$*
	mkdir -p $(call view_results,$*)
	ln -s $(HANDOFF_RESULTS)/6_final.odb $(call view_results,$*)
	ln -s $(HANDOFF_SCRATCH)/extract_$*/scan_integrator.spef $(call view_results,$*)/6_final.spef
	ln -s $(HANDOFF_SCRATCH)/abstract.sdc $(call view_results,$*)/6_final.sdc
	$(HANDOFF_FLOW) WORK_HOME=$(HANDOFF_SCRATCH)/$* CORNERS=$* do-generate_abstract
	grep -q "^ *cell *( *\"*scan_integrator\"* *)" $(call view_results,$*)/scan_integrator_$*.lib
	cp $(call view_results,$*)/scan_integrator_$*.lib $@
	cp $(call view_results,$*)/scan_integrator.lef $(HANDOFF_SCRATCH)/$*/scan_integrator.lef

# Name each corner's parasitics and Liberty view after its corner
define corner_views
$(HANDOFF_DIR)/scan_integrator_$(corner_$(1)).spef: $(HANDOFF_SCRATCH)/extract_$(1)/scan_integrator.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/scan_integrator_$(corner_$(1)).lib: $(HANDOFF_SCRATCH)/$(1)/scan_integrator.lib
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call corner_views,$(corner))))

# Take the abstract LEF from the slow corner's session
$(HANDOFF_DIR)/scan_integrator.lef: $(HANDOFF_SCRATCH)/slow/scan_integrator.lib
	mkdir -p $(@D)
	cp $(HANDOFF_SCRATCH)/slow/scan_integrator.lef $@

$(HANDOFF_DIR)/scan_integrator.gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_integrator.v: $(HANDOFF_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_integrator.pin_order.txt: $(HANDOFF_DEF) scripts/pin_order.py
	mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $(HANDOFF_DEF) $@

# Spare cells of the layout, by group and by kind, for metal-only changes at the chip
$(HANDOFF_DIR)/scan_integrator.spare_cells.rst: $(HANDOFF_DEF) scripts/report/spare_table.py
	mkdir -p $(@D)
	$(PYTHON) scripts/report/spare_table.py \
	  $(if $(filter %_metal,$(HANDOFF_REVISION)),--used $(HANDOFF_RESULTS)/6_metal_spares.txt) $(HANDOFF_DEF) $@

check-handoff:
	$(PYTHON) scripts/check_handoff.py --constraints $(HANDOFF_SDC_DIR) $(HANDOFF_DIR) $(HANDOFF_DEF)

# Edited views must fail the check
# Each case links the views into a folder of its own, puts in a copy of one view that a sed script of tests/cases
# edits, and runs the sections of the check that read it. Arguments: case, view, check options, expected message.
define handoff_bad_case
	@echo "Checking that tests/cases/handoff_$(1).sed is rejected"
	@rm -rf $(HANDOFF_BAD)/$(1)
	@mkdir -p $(HANDOFF_BAD)/$(1)
	@ln -s $(HANDOFF_DIR)/* $(HANDOFF_BAD)/$(1)
	@rm $(HANDOFF_BAD)/$(1)/scan_integrator$(2)
	@sed -f tests/cases/handoff_$(1).sed $(HANDOFF_DIR)/scan_integrator$(2) > $(HANDOFF_BAD)/$(1)/scan_integrator$(2)
	@if cmp -s $(HANDOFF_DIR)/scan_integrator$(2) $(HANDOFF_BAD)/$(1)/scan_integrator$(2); then \
	  echo "handoff_$(1).sed changed nothing"; exit 1; \
	fi
	@if $(PYTHON) scripts/check_handoff.py $(3) --constraints $(HANDOFF_SDC_DIR) $(HANDOFF_BAD)/$(1) $(HANDOFF_DEF) \
	    > $(HANDOFF_BAD)/$(1).log 2>&1; then \
	  echo "handoff_$(1).sed passed the hand-off check"; exit 1; \
	fi
	@grep "$(4)" $(HANDOFF_BAD)/$(1).log
	@echo "handoff_$(1).sed: rejected"
endef

check-handoff-bad:
	$(call handoff_bad_case,sdc_port_name,.func.sdc,--only sdc --modes func,name objects that do not exist)
	$(call handoff_bad_case,sdc_reference_pin,.func.sdc,--only sdc --modes func,slack over inputs paths is)
	$(call handoff_bad_case,lef_antenna,.lef,--only lef,LEF pin res_valid has no ANTENNADIFFAREA)
	$(call handoff_bad_case,lef_supply,.lef,--only lef,LEF supply pin VDD is on Metal5)

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_SCRATCH) $(HANDOFF_BAD)
