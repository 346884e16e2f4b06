# Placed timing in function mode

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_func.rpt
sta::redirect_file_begin $report
puts "Function mode, corners: $::env(CORNERS), ideal clocks, wires estimated from placement"
report_wns -digits 3
report_tns -digits 3

# List the worst paths by start, end and logic levels
puts "\n   slack levels  start -> end"
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 40 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set outputs 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr outputs
    }
  }
  set levels [expr {[get_property $start is_port] ? $outputs : $outputs - 1}]
  puts [format "%8.3f %6d  %s -> %s" [get_property $path slack] $levels \
    [get_full_name $start] [get_full_name [get_property $path endpoint]]]
}
puts ""
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3
sta::redirect_file_end
puts [exec head -48 $report]
