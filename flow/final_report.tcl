# Final reports

source $::env(FLOW_DIR)/clock_measure.tcl
source $::env(FLOW_DIR)/stage_report.tcl

report_clock_arrivals {slow fast}
report_stage_timing {slow fast}
report_stage_cells
report_check_types -max_slew -max_capacitance -max_fanout -violators
