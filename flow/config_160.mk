# Scan integrator layout settings, 160 MHz grade

# Repair 20% under the grade's own 0.9 ns limit
# With the spare cells in the rows, a buf_1 driving 817 um along the north
# channel was repaired to 10% under the limit by the flow's estimate and
# reached 0.972 ns at sign-off (run 21).
export SLEW_MARGIN = 20

# Same floorplan, pins, macros and grid as the 137.5 MHz block
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/grade_160/layout.sdc
export FLOW_SDC_FILE := $(SDC_FILE)
