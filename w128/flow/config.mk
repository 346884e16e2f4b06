# Scan integrator deeper-memory derivative: layout settings

W128_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(W128_FLOW_DIR)/../../flow/config.mk

# Inputs
export SDC_FILE = $(PROJECT_DIR)/constraints/w128/layout.sdc
export FLOW_SDC_FILE := $(SDC_FILE)
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth_w128/scan_integrator.synth.v

# Twelve 512x16 SRAMs
export SRAM_NAME = RM_IHPSG13_2P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Outline at 52% utilization, twice as wide as high, as the base derives it
#   macros  12 x 402.61 x 219.77 um = 1,061,779 um2
#   cells   W128_CELL_AREA_UM2, routed cells without fill and spares, as the base counts them
# The first routed layout of the frozen RTL, on the core of the plan's estimate of 537,000 um2, held 557,852 um2
# (run record Deeper-memory floorplan), so the core is 2,495.04 x 1,247.40 um and the die 3,194,525 um2.
W128_CELL_AREA_UM2 ?= 558000
W128_MACRO_AREA_UM2 = 1061779
CORE_HEIGHT_UM := $(shell awk 'BEGIN { a = ($(W128_CELL_AREA_UM2) + $(W128_MACRO_AREA_UM2)) / $(UTILIZATION); \
  printf "%.2f", int(sqrt(a / 2) / 3.78 + 0.5) * 3.78 }')
CORE_WIDTH_UM := $(shell awk 'BEGIN { printf "%.2f", int(2 * $(CORE_HEIGHT_UM) / 0.48 + 0.5) * 0.48 }')
export CORE_AREA := $(shell awk 'BEGIN { x = $(CORE_MARGIN_X_UM); y = $(CORE_MARGIN_Y_UM); \
  printf "%.2f %.2f %.2f %.2f", x, y, x + $(CORE_WIDTH_UM), y + $(CORE_HEIGHT_UM) }')
export DIE_AREA := $(shell awk 'BEGIN { \
  printf "0 0 %.2f %.2f", 2 * $(CORE_MARGIN_X_UM) + $(CORE_WIDTH_UM), 2 * $(CORE_MARGIN_Y_UM) + $(CORE_HEIGHT_UM) }')

# Clock tree
# The read data of the 512x16 leaves its clock 6.43 ns later at a pin slew of 0.2 ns and 6.51 ns at 0.5 ns, so
# the SRAM clock pins are driven to 0.2 ns at the slow corner, where the read-data path meets the clock with the
# advance alone.
export SRAM_CLOCK_SLEW = 0.2

# Timing repair margin
# Sign-off's extracted parasitics, scaled by 1.12 at the slow corner, read about 0.19 ns worse than the flow's
# estimate on the missing-history decision into the SRAM read-address registers, whose 32-slot compare is twice
# the block's (run record Deeper-memory floorplan, run 37b), so setup is repaired to 0.2 ns beyond the
# uncertainty.
export SETUP_SLACK_MARGIN = 0.2
