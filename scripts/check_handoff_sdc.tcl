# Hand-off constraints in a fresh session

source [file join [file dirname [info script]] handoff_session.tcl]

# Read the constraints and pass on every message
# The repository's constraints propagate the clocks and count the port budgets from the tree only once told that it
# is built.
set sdc $::env(CHECK_SDC)
if {$::env(CHECK_REPOSITORY)} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[string trim $line] ne ""} {
    puts "sdc: $line"
  }
}
if {$failed} {
  puts "sdc error: $message"
  exit 1
}
puts "check_handoff_sdc: read [file tail $sdc]"

# List what check_setup finds
sta::redirect_string_begin
check_setup -verbose
foreach line [split [sta::redirect_string_end] \n] {
  if {[string trim $line] ne ""} {
    puts "check_setup: $line"
  }
}

# Report the worst slacks at each corner over all paths, the paths from inputs and the paths to outputs
foreach corner [dict keys $session_corners] {
  foreach {check delay} {setup max hold min} {
    puts "slack $corner $check all [format %.4f [sta::worst_slack -$delay -scene $corner]]"
    foreach {group option objects} {inputs -from all_inputs outputs -to all_outputs} {
      set paths [find_timing_paths $option [$objects] -path_delay $delay -scenes $corner -group_path_count 1]
      set slacks [lmap path $paths {sta::time_sta_ui [$path slack]}]
      if {[llength $slacks]} {
        puts "slack $corner $check $group [format %.4f [tcl::mathfunc::min {*}$slacks]]"
      } else {
        puts "slack $corner $check $group none"
      }
    }
  }
}
puts "check_handoff_sdc: done"
