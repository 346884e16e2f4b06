# Trial global route of the placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# Route globally without saving, to judge the floorplan by its congestion
global_route -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
