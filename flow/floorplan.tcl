# Floorplan checks

source $::env(FLOW_DIR)/checks.tcl

check_timing_setup
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
