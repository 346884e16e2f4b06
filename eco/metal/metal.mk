# Metal-only revisions through the spare cells
# Each revision starts from a routed layout of the same grade: METAL_REVISION=base or eco for the 137.5 MHz block,
# grade_160 with GRADE=160. The change list is mapped onto the start's spares by eco/metal/plan.py, and
# eco/metal/apply.tcl makes the connections and routes the changed nets again. Neither stage writes into the
# start's results. The start's DEF is copied beside the plan as the start of the frozen checks.
METAL_REVISION ?= $(if $(GRADE_SUFFIX),grade_160,base)
METAL_LIST ?= eco/full_only/change_list.txt
metal_start_variant = $(if $(filter eco,$(METAL_REVISION)),eco,base)
METAL_VARIANT = $(if $(GRADE_SUFFIX),grade_metal,$(METAL_REVISION)_metal)
METAL_START_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/scan_integrator/$(metal_start_variant)
METAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/scan_integrator/$(METAL_VARIANT)
METAL_DIR = $(CURDIR)/build/metal/$(METAL_REVISION)
METAL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# The start's transition limit: 1.2 ns on the base, 0.9 ns on the ECO revision and the grade
METAL_SLEW_LIMIT_NS = $(if $(filter base,$(METAL_REVISION)),1.2,0.9)
METAL_CONFIG = signoff/$(if $(GRADE_SUFFIX),scan_integrator_160-metal,scan_integrator-$(METAL_REVISION)-metal).toml
METAL_NAME = $(basename $(notdir $(METAL_CONFIG)))
METAL_FLOW = $(FLOW) FLOW_VARIANT=$(METAL_VARIANT) BASE_RESULTS=$(METAL_START_RESULTS) METAL_PLAN=$(METAL_DIR)/plan.txt \
  METAL_SLEW_LIMIT_NS=$(METAL_SLEW_LIMIT_NS)
METAL_PLAN = python3 eco/metal/plan.py

.PHONY: metal metal-plan metal-signoff metal-plan-placed metal-plan-bad
metal: $(METAL_RESULTS)/6_final.gds
metal-plan: $(METAL_DIR)/plan.txt

# Plan again when the contents of the start, the list or the planning scripts change
$(STAMP_DIR)/metal_$(METAL_REVISION).sha: $(METAL_START_RESULTS)/6_final.def content-stamps
	@bash scripts/content_stamp.sh $@ $(METAL_START_RESULTS)/6_final.def $(METAL_LIST) $(wildcard eco/metal/*)

$(METAL_DIR)/plan.txt: SHELL = /bin/bash
$(METAL_DIR)/plan.txt: .SHELLFLAGS = -o pipefail -c
$(METAL_DIR)/plan.txt: $(STAMP_DIR)/metal_$(METAL_REVISION).sha
	mkdir -p $(METAL_DIR)
	cp $(METAL_START_RESULTS)/6_final.def $(METAL_DIR)/start.def
	$(METAL_PLAN) $(METAL_LIST) $(METAL_DIR)/start.def $(METAL_LIBERTY) $@.new $(METAL_DIR)/plan.rpt \
	  2>&1 | tee $(METAL_DIR)/plan.log
	mv $@.new $@

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_DIR)/plan.txt
	mkdir -p $(METAL_RESULTS)
	$(METAL_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/metal/apply.tcl RUN_LOG_NAME_STEM=6_0_metal

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_FLOW) do-6_report do-gds

# The mapping's own check on the placed layout, which CI has: the list must map, and must stop before routing on
# a list that asks more spares of a kind than the groups hold
METAL_PLACED_DIR = $(CURDIR)/build/metal/placed$(GRADE_SUFFIX)
metal-plan-placed:
	mkdir -p $(METAL_PLACED_DIR)
	$(METAL_PLAN) $(METAL_LIST) $(FLOW_RESULTS)/3_5_place_dp.def $(METAL_LIBERTY) $(METAL_PLACED_DIR)/plan.txt \
	  $(METAL_PLACED_DIR)/plan.rpt

metal-plan-bad:
	mkdir -p $(METAL_PLACED_DIR)
	cat $(METAL_LIST) tests/cases/change_list_short_of_flops.txt > $(METAL_PLACED_DIR)/short_of_flops.txt
	@if $(METAL_PLAN) $(METAL_PLACED_DIR)/short_of_flops.txt $(FLOW_RESULTS)/3_5_place_dp.def $(METAL_LIBERTY) \
	    $(METAL_PLACED_DIR)/short_of_flops.plan $(METAL_PLACED_DIR)/short_of_flops.rpt \
	    > $(METAL_PLACED_DIR)/short_of_flops.log 2>&1; then \
	  echo "metal-plan-bad: FAIL, a list that needs more spare registers than the groups hold was planned"; exit 1; \
	fi
	@grep "^plan: FAIL, the list needs [0-9]* spare flop and the groups hold [0-9]* free" \
	  $(METAL_PLACED_DIR)/short_of_flops.log
	@test ! -e $(METAL_PLACED_DIR)/short_of_flops.plan
	@echo "metal-plan-bad: PASS, the list short of spare registers stopped before any plan was written"
	cat $(METAL_LIST) tests/cases/change_list_no_inverter_budget.txt > $(METAL_PLACED_DIR)/no_inverter_budget.txt
	@if $(METAL_PLAN) $(METAL_PLACED_DIR)/no_inverter_budget.txt $(FLOW_RESULTS)/3_5_place_dp.def $(METAL_LIBERTY) \
	    $(METAL_PLACED_DIR)/no_inverter_budget.plan $(METAL_PLACED_DIR)/no_inverter_budget.rpt \
	    > $(METAL_PLACED_DIR)/no_inverter_budget.log 2>&1; then \
	  echo "metal-plan-bad: FAIL, a list whose budget gives no inverter was planned"; exit 1; \
	fi
	@grep "^plan: FAIL, no free spare inv left for gate missing_12 within the budget of its groups" \
	  $(METAL_PLACED_DIR)/no_inverter_budget.log
	@test ! -e $(METAL_PLACED_DIR)/no_inverter_budget.plan
	@echo "metal-plan-bad: PASS, the list whose budget gives no inverter stopped before any plan was written"
	cat $(METAL_LIST) tests/cases/change_list_over_fanout.txt > $(METAL_PLACED_DIR)/over_fanout.txt
	@if $(METAL_PLAN) $(METAL_PLACED_DIR)/over_fanout.txt $(FLOW_RESULTS)/3_5_place_dp.def $(METAL_LIBERTY) \
	    $(METAL_PLACED_DIR)/over_fanout.plan $(METAL_PLACED_DIR)/over_fanout.rpt \
	    > $(METAL_PLACED_DIR)/over_fanout.log 2>&1; then \
	  echo "metal-plan-bad: FAIL, a list that loads one net past the fanout limit was planned"; exit 1; \
	fi
	@grep "^plan: FAIL, .* would drive 9 loads, over the fanout limit of 8, and no net of its buffer tree has room" \
	  $(METAL_PLACED_DIR)/over_fanout.log
	@test ! -e $(METAL_PLACED_DIR)/over_fanout.plan
	@echo "metal-plan-bad: PASS, the list that loads one net past the fanout limit stopped before any plan was written"

# The sign-off reads the patched copies that the design description names and the patched RTL's synthesis
metal-signoff: metal full-only-sources synth-metal
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(METAL_NAME) $(SIGNOFF_FLAGS) $(SIGNOFF_RELEASE)

# Own checks of a metal-only revision, as its start takes them
# The RTL-level own checks (check-x-reset, check-snapshot-handshake, check-window-seeds) run on the released RTL
# only; the patched RTL and bench are judged by the sign-off's function checks.
METAL_OWN_CHECKS = check-x-reset-netlist check-clock-tree check-hold-share check-utilization check-topmetal2 \
  check-scan-shift check-reset-choices check-spare-cells
METAL_OWN_DIR = $(CURDIR)/build/owncheck$(GRADE_SUFFIX)/$(METAL_VARIANT)
METAL_OWN_SETTINGS = OWN_RESULTS=$(METAL_RESULTS) OWN_DIR=$(METAL_OWN_DIR) SCAN_CHAIN_LIST=$(FLOW_RESULTS)/scan_chains.txt \
  SPARE_PLAN=$(METAL_DIR)/plan.txt SPARE_CHANGE_LIST=$(METAL_LIST) \
  RESET_CHOICES_NETLISTS="$(METAL_SYNTH_NETLIST) $(METAL_RESULTS)/6_final.v" \
  $(if $(filter eco,$(METAL_REVISION)),HOLD_SHARE_LIMIT_PCT=8)

.PHONY: metal-own-checks metal-release compare-metal-views
metal-own-checks: metal
	@failed=""; \
	for check in $(METAL_OWN_CHECKS); do \
	  echo "== $$check on $(METAL_VARIANT)"; \
	  $(MAKE) --no-print-directory $$check $(METAL_OWN_SETTINGS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal-own-checks: FAIL on $(METAL_VARIANT):$$failed"; exit 1; fi; \
	echo "metal-own-checks: PASS on $(METAL_VARIANT)"

# The revision's abstract and pin order against its start's
METAL_START_HANDOFF = $(CURDIR)/build/handoff$(GRADE_SUFFIX)/$(metal_start_variant)
METAL_HANDOFF = $(CURDIR)/build/handoff$(GRADE_SUFFIX)/$(METAL_VARIANT)
compare-metal-views:
	$(PYTHON) scripts/compare_lef.py $(METAL_START_HANDOFF)/scan_integrator.lef $(METAL_HANDOFF)/scan_integrator.lef
	cmp $(METAL_START_HANDOFF)/scan_integrator.pin_order.txt $(METAL_HANDOFF)/scan_integrator.pin_order.txt
	@echo "compare-metal-views: PASS, $(METAL_VARIANT) has the abstract and pin order of $(metal_start_variant)"

# Everything that the release takes of one metal-only revision
metal-release: metal
	$(MAKE) --no-print-directory metal-signoff
	$(MAKE) --no-print-directory metal-own-checks
	$(MAKE) --no-print-directory handoff check-handoff HANDOFF_REVISION=$(metal_start_variant)
	$(MAKE) --no-print-directory handoff check-handoff HANDOFF_REVISION=$(METAL_VARIANT)
	$(MAKE) --no-print-directory compare-metal-views
	$(MAKE) --no-print-directory density-report DENSITY_GDS=$(METAL_RESULTS)/6_final.gds DENSITY_NAME=$(METAL_VARIANT)

# Picture of the revision for the documents: the changed nets' wires and the spares used
.PHONY: doc-image-metal
doc-image-metal: metal
	python3 scripts/report/metal_image.py $(METAL_RESULTS)/6_final.def $(METAL_DIR)/plan.txt $(METAL_DIR)/picture.svg \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
	  --title "$(METAL_NAME): CONTROL.FULL_ONLY through the spare cells"
	convert -font DejaVu-Sans $(METAL_DIR)/picture.svg doc/images/$(METAL_NAME).png
