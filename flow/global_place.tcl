# Global placement follow-up

source $::env(FLOW_DIR)/sram_registers.tcl
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
