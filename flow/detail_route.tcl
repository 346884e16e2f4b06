# Detailed route reports

# Count the router's violations from its last report
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "Detailed route: $markers violations in the router's last report"
write_def $::env(RESULTS_DIR)/5_2_route.def
