# Timing repair after placement

report_worst_slack -max
repair_timing -setup -skip_last_gasp
report_worst_slack -max

# Place the SRAM registers again, since repair resizes and moves cells
source $::env(FLOW_DIR)/sram_registers.tcl
