# Power grid checks

source $::env(FLOW_DIR)/checks.tcl

check_supply_connected -floorplanning
write_def $::env(RESULTS_DIR)/2_4_floorplan_pdn.def
