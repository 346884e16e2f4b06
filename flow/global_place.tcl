# Global placement follow-up

source $::env(FLOW_DIR)/sram_registers.tcl

# Stitch the scan chains by the placed locations
source $::env(FLOW_DIR)/scan_stitch.tcl

source $::env(FLOW_DIR)/port_buffers.tcl

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
