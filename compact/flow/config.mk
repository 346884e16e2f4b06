# Scan integrator compact derivative: layout settings
#
# The compact derivative takes every setting of the 137.5 MHz block and overrides only the outline, the macro
# arrangement and the pins, in files of its own, so that no file that a released layout reads changes (Scan
# integrator specification, Compact derivative).

COMPACT_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(COMPACT_FLOW_DIR)/../../flow/config.mk

# Outline: the next chip's slot of 1,870.08 x 1,099.98 um, with the base's margins of 10.08 um (21 sites) at the
# sides and 11.34 um (3 rows) at top and bottom. The core is 3,854 sites by 285 rows, 1,849.92 x 1,077.30 um.
export DIE_AREA = 0 0 1870.08 1099.98
export CORE_AREA = 10.08 11.34 1860.00 1088.64
# The released cells and macros over this core, for the floorplan check
UTILIZATION = 0.611

# The ECO revision's bars from the start: hold uncertainty 60 ps and 0.9 ns transition
export SDC_FILE = $(PROJECT_DIR)/constraints/compact/layout.sdc
export FLOW_SDC_FILE := $(SDC_FILE)

# Three columns of four SRAMs between a west logic column of 410 um and an east one of 180 um (run record
# Compact floorplan)
export MACRO_PLACEMENT_TCL = $(COMPACT_FLOW_DIR)/macros.tcl
export COMPACT_EAST_COLUMN_UM = 180
# West and east pins where the base has them, north pins over the west logic column
export POST_MACRO_PLACE_TCL = $(COMPACT_FLOW_DIR)/pins.tcl
export COMPACT_EDGE_PINS = $(COMPACT_FLOW_DIR)/../base_edge_pins.txt
