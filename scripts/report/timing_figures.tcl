# Timing figures per interface

proc require_variable {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "timing_figures: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

set revision [require_variable REVISION]
set mode [require_variable MODE]
set corner [require_variable CORNER]
set run [file normalize [require_variable SIGNOFF_RUN]]
set label "timing_figures $revision $mode $corner"

proc fail {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

proc require_file {path what} {
  if {![file readable $path]} {
    fail "$what not found: $path"
  }
}

# Pick the constraints of the revision
set project [file normalize [file join [file dirname [info script]] .. ..]]
set constraint_folders {base constraints eco eco 160 constraints/grade_160 compact constraints/compact w128 constraints/w128}
if {![dict exists $constraint_folders $revision]} {
  fail "unknown revision $revision"
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
set constraints $project/[dict get $constraint_folders $revision]/$mode.sdc
require_file $constraints "constraints"

# Pick the corner's views
# Read the flow platform's copy of the standard-cell Liberty, because the router and sign-off read it. The kit's
# own copy is a later revision, with which the slow setup slack comes out about 0.12 ns lower.
set sram_name RM_IHPSG13_2P_256x16_c2_bm_bist
if {[info exists ::env(SRAM_NAME)] && $::env(SRAM_NAME) ne ""} {
  set sram_name $::env(SRAM_NAME)
}
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corners [dict create \
  slow [list slow_1p08V_125C $cell_lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib/${sram_name}_slow_1p08V_125C.lib] \
  fast [list fast_1p32V_m40C $cell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib/${sram_name}_fast_1p32V_m55C.lib]]
if {![dict exists $corners $corner]} {
  fail "unknown corner $corner"
}
lassign [dict get $corners $corner] corner_name cell_view sram_view
set database $run/layout/final.odb
set parasitics $run/parasitics/$corner_name.spef
set report $run/report.json
if {[info exists ::env(SIGNOFF_REPORT)] && $::env(SIGNOFF_REPORT) ne ""} {
  set report [file normalize $::env(SIGNOFF_REPORT)]
}
foreach {path what} [list $cell_view Liberty $sram_view Liberty $database database $parasitics SPEF $report "sign-off report"] {
  require_file $path $what
}
puts "$label: sign-off run $run"
puts "$label: sign-off figures from $report"
puts "$label: constraints $constraints"

# Read the routed database and its parasitics
suppress_message STA 1212
read_liberty $cell_view
read_liberty $sram_view
read_db $database
puts "$label: reading $parasitics"
read_spef $parasitics

# Note each port budget as the constraints set it
set budgets {}
proc note_budget {command operation} {
  set words [lrange $command 1 end]
  set kind [lindex $command 0]
  if {$kind eq "set_max_delay"} {
    set at [lsearch -exact $words -from]
    set delay [lsearch -inline -regexp $words {^[0-9.]+$}]
  } elseif {[set max [lsearch -exact $words -max]] >= 0} {
    set delay [lindex $words $max+1]
    set at [expr {[llength $words] - 2}]
  } else {
    return
  }
  if {$at < 0 || ![string is double -strict $delay]} {
    return
  }
  foreach port [lindex $words $at+1] {
    if {![string match *_p_Port $port]} {
      set port [get_ports $port]
    }
    dict set ::budgets [get_full_name $port] [list [string range $kind 4 end] $delay]
  }
}
foreach command {set_input_delay set_output_delay set_max_delay} {
  trace add execution $command enter note_budget
}

# Read the constraints with the clocks propagated
set ::clock_tree_built 1
if {[catch {source $constraints} message]} {
  fail "constraints not read: $message"
}
foreach command {set_input_delay set_output_delay set_max_delay} {
  trace remove execution $command enter note_budget
}

# Time on-chip variation, recovery, removal and clock gating checks, as sign-off does
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the parasitics again
# The reference pin of the port budgets is chosen on timed nets, which keeps their reduced models. A second read
# makes the loads and drivers that the constraints set afterwards reach every net.
read_spef $parasitics
set_cmd_units -time ns -capacitance fF

# Compare the worst slacks with the sign-off report
set channel [open $report]
set report_text [read $channel]
close $channel
set worst [dict create setup [worst_slack -max] hold [worst_slack -min]]
foreach check {setup hold} {
  set key ${check}_slack_${mode}_${corner_name}_ns
  if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $report_text -> signoff_slack]} {
    fail "$key not found in $report"
  }
  set session_slack [dict get $worst $check]
  set gap [expr {abs($session_slack - $signoff_slack)}]
  puts [format "worst %-5s %+.4f ns, sign-off %+.4f ns, %.1f ps apart" $check $session_slack $signoff_slack [expr {1000 * $gap}]]
  if {$gap > 0.002} {
    fail [format "worst %s slack %+.4f ns is %.1f ps from the sign-off figure %+.4f ns" \
      $check $session_slack [expr {1000 * $gap}] $signoff_slack]
  }
}

# Name the path group of a path end as the timer does
proc path_group {end} {
  if {[$end is_path_delay]} {
    return "path_delay"
  }
  if {[$end check_role] in {recovery removal}} {
    return "asynchronous"
  }
  if {[$end is_gated_clock]} {
    return "gated_clock"
  }
  return [get_name [$end target_clk]]
}

proc describe {end} {
  format "%+.4f %s %s %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [path_group $end]
}

# Group the ports by interface
set interfaces [list \
  west_inputs input {cell_* hist_*} \
  west_output output hist_ready \
  east_outputs output res_* \
  config_inputs input cfg_* \
  config_outputs output cfg_* \
  test_inputs input {test_mode scan_en scan_in*} \
  test_outputs output scan_out* \
  resets input {rst_core_n rst_cfg_n}]

# Find the worst setup and hold path of each interface
# The constraints cut the hold check of the raw resets and time removal from the synchronizers, so the resets
# alone may have no hold path.
puts ""
puts "Worst path of each interface in ns (interface, budget, check, slack, start, end, path group)"
set missing {}
foreach {interface direction patterns} $interfaces {
  set ports [get_ports $patterns -filter "direction == $direction"]
  if {![llength $ports]} {
    fail "no $direction port matches $patterns"
  }
  set values [lsort -unique [lmap port $ports {
    set name [get_full_name $port]
    expr {[dict exists $budgets $name] ? [dict get $budgets $name] : "none"}
  }]]
  if {[llength $values] != 1} {
    fail "$interface has [llength $values] budgets: $values"
  }
  lassign [lindex $values 0] kind budget
  puts "group $interface $direction $kind $budget $patterns"
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check path_delay} {setup max hold min} {
    set ends [find_timing_paths $side $ports -path_delay $path_delay -sort_by_slack -group_path_count 1]
    if {[llength $ends]} {
      puts [format "interface %-15s %-6s %-5s %s" $interface $budget $check [describe [lindex $ends 0]]]
    } elseif {$interface eq "resets" && $check eq "hold"} {
      puts [format "interface %-15s %-6s %-5s cut" $interface $budget $check]
    } else {
      puts [format "interface %-15s %-6s %-5s none" $interface $budget $check]
      lappend missing "$interface $check"
    }
  }
}

# Five worst paths of each check
foreach {check path_delay} {setup max hold min} {
  puts ""
  puts "Five worst $check paths"
  set ends [find_timing_paths -path_delay $path_delay -sort_by_slack -group_path_count 5]
  foreach end [lrange $ends 0 4] {
    puts "path $check [describe $end]"
  }
}

# Full report of the worst setup path
puts ""
puts "Worst setup path"
set worst_end [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
report_checks -path_delay max -from [get_property $worst_end startpoint] -to [get_property $worst_end endpoint] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 4

puts ""
if {[llength $missing]} {
  fail "no path for [join $missing {, }]"
}
puts "$label: PASS"
