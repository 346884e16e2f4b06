# Scan integrator build

include tools/tools.mk
include tools/reset_xcheck.mk
include scripts/signoff/signoff.mk

.DEFAULT_GOAL := flow-place

# Layout flow
# The flow's own synthesis is replaced by the netlist below, so its copies of
# netlist and constraints are made here and never remade by the flow. A
# change to the flow's settings or scripts starts the stages again.
FLOW_WORK ?= $(CURDIR)/build/orfs
NETLIST ?= $(CURDIR)/build/synth/scan_integrator.synth.v
FLOW_SDC ?= $(CURDIR)/constraints/scan_integrator.sdc
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/scan_integrator/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=6 \
  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(FLOW_SDC) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Redo the layout when the contents of the netlist, the constraints or the flow scripts change, not their dates
$(STAMP_DIR)/flow.sha: $(NETLIST) content-stamps
	@bash scripts/content_stamp.sh $@ $(NETLIST) $(FLOW_SDC) $(wildcard flow/*)

$(FLOW_RESULTS)/1_synth.odb: $(STAMP_DIR)/flow.sha
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

$(FLOW_RESULTS)/1_constraints.ok: $(FLOW_RESULTS)/1_synth.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/constraints.tcl RUN_LOG_NAME_STEM=1_constraints
	touch $@

# Stages, each restarting from the database that the one before saved
.PHONY: flow-floorplan flow-macros flow-pdn flow-scan flow-global-place flow-place flow-cts flow-route flow-final \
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

# Layout picture and floorplan targets
PLACED_DEF ?= $(FLOW_RESULTS)/3_5_place_dp.def
LAYOUT_IMAGE ?= $(CURDIR)/build/scan_integrator_placed.png

ROUTED_DEF ?= $(HANDOFF_RESULTS)/6_final.def
ROUTED_IMAGE ?= $(CURDIR)/build/scan_integrator_routed.png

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

# Whole sign-off of the base revision, from the netlist to GDS
SIGNOFF_OUT ?= build/signoff/scan_integrator-base
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: flow-final flow-image-routed
	signoff run signoff/scan_integrator.toml -j 12 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory own-checks own-checks-bad
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory handoff check-handoff
	$(MAKE) --no-print-directory handoff check-handoff HANDOFF_RESULTS=$(ECO_RESULTS) \
	  HANDOFF_DIR=$(CURDIR)/build/handoff/eco HANDOFF_SCRATCH=$(CURDIR)/build/handoff_scratch/eco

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
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SDC_FILE=$(ECO_SDC)

.PHONY: eco eco-signoff
eco: $(ECO_RESULTS)/6_final.gds

# Redo the ECO when the contents of the base result or of the ECO files change
$(STAMP_DIR)/eco.sha: $(FLOW_RESULTS)/6_final.def content-stamps
	@bash scripts/content_stamp.sh $@ $(FLOW_RESULTS)/6_final.def $(wildcard eco/*) $(FLOW_SDC)

$(ECO_RESULTS)/6_1_fill.odb: $(STAMP_DIR)/eco.sha
	mkdir -p $(ECO_RESULTS) $(dir $(ECO_START_DEF))
	cp $(FLOW_RESULTS)/6_final.def $(ECO_START_DEF)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds

# The frozen checks compare with the base, and the hold buffers may take 8% of the cell area
eco-signoff: eco
	signoff run signoff/scan_integrator.toml -D variant=eco -j 6 --out build/signoff/scan_integrator-eco $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-hold-share OWN_RESULTS=$(ECO_RESULTS) HOLD_SHARE_LIMIT_PCT=8

# Picture for the README, made from the routed layout and reduced to 640 px and 32 colours
.PHONY: doc-image
doc-image: flow-image-routed
	convert build/scan_integrator_routed.png -resize 640x -colors 32 doc/images/scan_integrator_routed.png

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

# Hand-off views of the routed base database
# The flow's abstract step writes each Liberty view in a session of its own with one corner loaded, because with
# several corners loaded every view gets the slow corner's clock-to-output. The views are timed in function mode
# from a copy of the constraints without the set_driving_cell lines, which the timing model would otherwise count
# into every arc.
# The routed database to take the views from: the base's, or the ECO's
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_SCRATCH ?= $(CURDIR)/build/handoff_scratch
HANDOFF_CORNERS = slow typ fast
corner_slow = slow_1p08V_125C
corner_typ = typ_1p20V_25C
corner_fast = fast_1p32V_m40C
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/scan_integrator_$(corner_$(corner)).lib)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/scan_integrator.,gds lef v spef sdc pin_order.txt) $(HANDOFF_LIBS)
view_results = $(HANDOFF_SCRATCH)/$(1)/results/ihp-sg13g2/scan_integrator/base

.PHONY: handoff check-handoff handoff-clean
handoff: $(HANDOFF_VIEWS)

# Copy the constraints for the views
$(HANDOFF_SCRATCH)/constraints/func.sdc: constraints/func.sdc constraints/scan_integrator.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/scan_integrator.sdc > $(@D)/scan_integrator.sdc
	cp constraints/func.sdc $@

# Write one corner's abstract
# The step reads 6_final.sdc from its results folder, so each corner gets a folder that links the routed database
# and its parasitics and holds that file. The SDC propagates the clocks and takes its port budgets from the
# registers' mean arrival only once it is told that the tree is built.
$(HANDOFF_SCRATCH)/%/scan_integrator.lib: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.spef \
    $(HANDOFF_SCRATCH)/constraints/func.sdc
	rm -rf $(HANDOFF_SCRATCH)/$*
	mkdir -p $(call view_results,$*)
	ln -s $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.spef $(call view_results,$*)
	printf 'set ::clock_tree_built 1\nsource %s\n' $(HANDOFF_SCRATCH)/constraints/func.sdc \
	  > $(call view_results,$*)/6_final.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(HANDOFF_SCRATCH)/$* NUM_CORES=4 CORNERS=$* do-generate_abstract
	grep -q "^ *cell *( *\"*scan_integrator\"* *)" $(call view_results,$*)/scan_integrator_$*.lib
	cp $(call view_results,$*)/scan_integrator_$*.lib $@
	cp $(call view_results,$*)/scan_integrator.lef $(HANDOFF_SCRATCH)/$*/scan_integrator.lef

$(HANDOFF_DIR)/scan_integrator_$(corner_slow).lib: $(HANDOFF_SCRATCH)/slow/scan_integrator.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_integrator_$(corner_typ).lib: $(HANDOFF_SCRATCH)/typ/scan_integrator.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_integrator_$(corner_fast).lib: $(HANDOFF_SCRATCH)/fast/scan_integrator.lib
	mkdir -p $(@D)
	cp $< $@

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

# The flow extracts one SPEF, so every corner shares it
$(HANDOFF_DIR)/scan_integrator.spef: $(HANDOFF_RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

# Inline the common constraints, since func.sdc finds them beside itself
$(HANDOFF_DIR)/scan_integrator.sdc: constraints/func.sdc constraints/scan_integrator.sdc
	mkdir -p $(@D)
	awk '/^source .*scan_integrator\.sdc/ { while ((getline line < "constraints/scan_integrator.sdc") > 0) print line; next } \
	  { print }' constraints/func.sdc > $@

$(HANDOFF_DIR)/scan_integrator.pin_order.txt: $(ROUTED_DEF) scripts/pin_order.py
	mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $(ROUTED_DEF) $@

check-handoff:
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR) $(ROUTED_DEF)

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_SCRATCH)
