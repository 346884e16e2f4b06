# Scan integrator layout settings

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = scan_integrator
export DESIGN_NICKNAME = scan_integrator
export PLATFORM = ihp-sg13g2

# Inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/scan_integrator.synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/scan_integrator.sdc

export SRAM_NAME = RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Floorplan
# The core holds the standard cells and the twelve macros at 52% utilization,
# in a rectangle twice as wide as it is high:
#   macros  12 x 419.95 x 136.97 um           =   690,257 um2
#   cells   after scan, tree and repair        =   CELL_AREA_UM2
#   core    (cells + macros) / 0.52, width = sqrt(2 x core), height = width / 2
# At RTL freeze the routed design of the frozen RTL held 514,000 um2 of cells
# without fill (run record Clock trees, routing and GDS), so the core is
# 2,154.72 x 1,077.30 um. The height is rounded to
# whole rows (3.78 um) and the width to whole sites (0.48 um). The core sits
# three rows above the die's edge and 21 sites inside its sides, because the
# rows start on the row grid of the die; both margins are also whole numbers
# of Metal1 to Metal5 tracks.
CELL_AREA_UM2 ?= 514000
MACRO_AREA_UM2 = 690257
UTILIZATION = 0.52
CORE_MARGIN_X_UM = 10.08
CORE_MARGIN_Y_UM = 11.34
CORE_HEIGHT_UM := $(shell awk 'BEGIN { a = ($(CELL_AREA_UM2) + $(MACRO_AREA_UM2)) / $(UTILIZATION); \
  printf "%.2f", int(sqrt(a / 2) / 3.78 + 0.5) * 3.78 }')
CORE_WIDTH_UM := $(shell awk 'BEGIN { printf "%.2f", int(2 * $(CORE_HEIGHT_UM) / 0.48 + 0.5) * 0.48 }')
export CORE_AREA := $(shell awk 'BEGIN { x = $(CORE_MARGIN_X_UM); y = $(CORE_MARGIN_Y_UM); \
  printf "%.2f %.2f %.2f %.2f", x, y, x + $(CORE_WIDTH_UM), y + $(CORE_HEIGHT_UM) }')
export DIE_AREA := $(shell awk 'BEGIN { \
  printf "0 0 %.2f %.2f", 2 * $(CORE_MARGIN_X_UM) + $(CORE_WIDTH_UM), 2 * $(CORE_MARGIN_Y_UM) + $(CORE_HEIGHT_UM) }')

export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Drop the synthesis buffers, since placement buffers with the wires known
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# Macros and pins
export SRAM_INSTANCE_PATTERN = g_age\[([0-9])\].*g_bank\[([0-9])\]
# Halos in x and y: 10 um beside the spine, 5 um along the pin edges, so that
# four rows of registers fit within 30 um of the SRAM pins
export MACRO_HALO = 10 5
export MACRO_PLACE_HALO = $(MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# Spare cells
# Groups of spare gates, registers and diodes for metal-only changes are
# placed and fixed with the rows, one group in every tile of this size
export POST_TAPCELL_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_TILE_UM = 150

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Scan
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_swap.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# Leaves drive at most 8 sinks, the fanout limit of the cell library, on
# the clock nets too. The SRAM clock pins are left off the tree and hung
# on an earlier point of it afterwards (cts_finish.tcl).
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export CLOCK_DELAY_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SRAM_CLOCK_ADVANCE = 0.35
export SRAM_CLOCK_TOLERANCE = 0.03
export SRAM_CLOCK_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export SRAM_CLOCK_INVERTERS = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8
# Slew aim at the SRAM clock pins, under their Liberty limit of 0.595 ns
export SRAM_CLOCK_SLEW = 0.45

# Design repair margins
# Sign-off times the slow corner with 1.12 times the extracted capacitance, which the flow's estimates leave
# out, so repair aims at least 10% under the limits. The base aims 25% under its 1.2 ns, at the ECO revision's
# 0.9 ns, because a transition repair by the ECO reroutes long nets through the crowded west edge: one 320 um
# net took 3.2 mm and reached 1.0 ns.
export SLEW_MARGIN ?= 25
export CAP_MARGIN = 10

# Timing repair after the tree
# The port budgets follow the built tree, so the flow's own repair after
# the tree is skipped and cts_finish.tcl repairs once the constraints are
# read again. The stage itself drops SDC_FILE, hence a name of our own.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE := $(SDC_FILE)
# Hold margin for the SRAM address and data inputs
export HOLD_SLACK_MARGIN = 0.1

# Global route
# The layer adjustments are set in routing_layers.tcl. Antennas are
# repaired after global routing, within the stage.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Detailed route and fill
# Filler cells alone: the decap cells break the kit's rule M1.b. The wider
# fillers come first, because they carry more Activ and GatPoly, which the
# chip's fill can't add inside the rows: Activ rises from 31% to about 34% of
# the die, against the kit's global minimum of 35%.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final views
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
