# Failing endpoints by path class

proc require_variable {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "failing_endpoints: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

set run [file normalize [require_variable SIGNOFF_RUN]]
set constraints [file normalize [require_variable CONSTRAINTS]]
set label "failing_endpoints"

# Read the slow corner's views, the routed layout and its parasitics
set sram_name RM_IHPSG13_2P_256x16_c2_bm_bist
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_name}_slow_1p08V_125C.lib
read_db $run/layout/final.odb
read_spef $run/parasitics/slow_1p08V_125C.spef
set ::clock_tree_built 1
source $constraints
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $run/parasitics/slow_1p08V_125C.spef
set_cmd_units -time ns -capacitance fF

# Classes, as start and end patterns
set classes {
  decision_to_read_address {u_cell_ingress.decision_*position*} {*u_sram.read_address_register* *u_sram.read_enable_register*}
  west_inputs_to_beat_gate {port:cell_* port:hist_*} {u_history_writer.u_beat_gate*}
  west_inputs_to_history {port:cell_* port:hist_*} {u_history_writer.*$_DFF*}
  sram_read_data {*u_sram.u_macro} {*u_sram.read_data_register*}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc start_name {end} {
  set pin [get_property $end startpoint]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return "port:$name"
  }
  return $name
}

# List every failing setup endpoint
puts "$label: worst setup [format %+.4f [worst_slack -max]] ns, total negative [format %.4f [total_negative_slack -max]] ns"
set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set counts [dict create]
foreach end $ends {
  set start [start_name $end]
  set finish [get_full_name [get_property $end endpoint]]
  set class other
  foreach {name starts finishes} $classes {
    if {[matches $start $starts] && [matches $finish $finishes]} {
      set class $name
      break
    }
  }
  dict incr counts $class
  puts [format "endpoint %-26s %+.4f %s %s" $class [get_property $end slack] $start $finish]
}
dict for {class count} $counts {
  puts "class $class: $count failing endpoints"
}

# Worst path of each class, failing or not
foreach {name starts finishes} $classes {
  set from {}
  foreach pattern $starts {
    if {[string match port:* $pattern]} {
      lappend from {*}[get_ports [string range $pattern 5 end] -filter "direction == input"]
    } else {
      lappend from {*}[get_pins -hierarchical $pattern/* -filter "direction == output"]
    }
  }
  set to [get_pins -hierarchical [lmap pattern $finishes {string cat $pattern /*}] -filter "direction == input"]
  set worst [find_timing_paths -from $from -to $to -path_delay max -sort_by_slack]
  if {![llength $worst]} {
    puts "$label: FAIL, no path of class $name"
    exit 1
  }
  set end [lindex $worst 0]
  puts [format "class %s worst %+.4f ns, %s to %s" $name [get_property $end slack] [start_name $end] \
    [get_full_name [get_property $end endpoint]]]
  report_checks -path_delay max -from [get_property $end startpoint] -to [get_property $end endpoint] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
puts "$label: PASS"
