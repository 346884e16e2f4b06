# Scan integrator layout settings, 160 MHz grade

# Repair 10% under the grade's own 0.9 ns limit
export SLEW_MARGIN = 10

# Same floorplan, pins, macros and grid as the 137.5 MHz block
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/grade_160/layout.sdc
export FLOW_SDC_FILE := $(SDC_FILE)
