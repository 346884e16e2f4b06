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

$(FLOW_RESULTS)/1_synth.odb: $(NETLIST) $(FLOW_SDC) $(wildcard flow/*)
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

$(FLOW_RESULTS)/1_constraints.ok: $(FLOW_RESULTS)/1_synth.odb flow/checks.tcl flow/constraints.tcl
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

ROUTED_DEF ?= $(FLOW_RESULTS)/6_final.def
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
