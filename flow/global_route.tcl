# Global route reports

source $::env(FLOW_DIR)/clock_measure.tcl
source $::env(FLOW_DIR)/stage_report.tcl

# Repair slew once more on the final global route
# The incremental routes after the stage's own timing repair can move a net
# around a macro block, past the slew repair that came before them. One
# such net ran 2 mm around the west block from a buf_1 and reached 1.29 ns
# at sign-off.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

report_clock_arrivals {slow fast}
report_stage_timing {slow fast}
report_stage_cells
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_def $::env(RESULTS_DIR)/5_1_grt.def
