# Hold and transition ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BASE_RESULTS)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Route the changed nets on the tracks that are free
# The layer adjustments keep tracks for the pins of a first global route. On the routed base they were counted on
# top of its wires, and the incremental route of 21 nets left an overflow of 99 tracks instead of 3.
set_global_routing_layer_adjustment Metal2-Metal5 0.0
set block [ord::get_db_block]

# Read the base parasitics at each corner
# The sign-off extraction of the base layout is used where it exists, and the flow's own otherwise.
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $::env(ECO_SPEF_DIR)/$name.spef
  if {![file exists $spef]} {
    set spef $::env(BASE_RESULTS)/6_final.spef
  }
  puts "ECO: parasitics of corner $corner from $spef"
  read_spef -corner $corner $spef
}

# Read the constraints of the ECO revision
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)

# Print setup, hold and the design rules
proc report_eco_timing {when} {
  foreach corner {slow fast} {
    puts [format "ECO %s, %s: setup %.3f ns, hold %.3f ns, hold TNS %.3f ns" $when $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts [format "ECO %s: %d slew, %d capacitance and %d fanout violations" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  report_check_types -max_slew
}
report_eco_timing before

# Note the base cells
remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "ECO: [dict size $base_cells] cells in the base, fillers removed"

# Keep registers and clock cells as they are
set_dont_touch [all_registers]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [$iterm isOutputSignal]} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
  }
}

# Note every cell as a round of repair starts
proc note_round_cells {} {
  set ::round_cells [dict create]
  foreach inst [$::block getInsts] {
    dict set ::round_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Legalize the cells that the round added or resized, count the changes against the base, and route the nets of
# the round's changes globally
proc place_and_route_changes {} {
  global block base_cells round_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $round_cells $name] && [lindex [dict get $round_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Count the changes
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
      incr added
      continue
    }
    lassign [dict get $base_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$location ne [$inst getLocation]} {
      incr moved
    }
  }
  set base_count [dict size $base_cells]
  puts [format "ECO: %d cells added, %d resized, %d of %d moved (%.2f%%)" $added $resized $moved $base_count \
    [expr {100.0 * $moved / $base_count}]]
  if {$moved > 0.02 * $base_count} {
    error "ECO moved more than 2% of the base cells"
  }

  # Destroy the wires of every net on a cell that the round changed
  set rerouted [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $round_cells $name]
        && [dict get $round_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $rerouted] nets to route again"
  global_route -end_incremental
}

# Repair transition and hold on the global route of the base
# Changed nets are estimated by the resizer, and the rest keep the extracted parasitics.
note_round_cells
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_eco_timing repaired

# Place and route the changes
# A second round repairs slew again on the global route of the changed nets, whose estimate before the route
# does not see a detour.
place_and_route_changes
estimate_parasitics -global_routing
report_eco_timing routed
note_round_cells
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
report_eco_timing "repaired again"
place_and_route_changes

# Route the changed nets, and repair antennas, routing again after each round
proc route_changes {} {
  set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "ECO: antenna round $round, $violations nets over the limit"
    if {$violations == 0} {
      break
    }
    repair_antennas
    detailed_route {*}$route_args
  }
}
route_changes

# Repair slew once more on the extracted wires
# The detailed router can take a longer way than the global route. A net between the two channels on the west
# side went 2.3 mm round the west macro block through the spine, and reached 0.904 ns against 0.9 ns at sign-off
# (run 21), and 0.914 ns with the second round alone. The wires are extracted with the kit's layer resistances
# and the nominal rules, and the margin covers the 12% more capacitance that sign-off gives the slow corner.
set tech [ord::get_db_tech]
set lef [open $::env(ECO_TECH_LEF)]
set layer_name ""
foreach line [split [read $lef] \n] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s+RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> per_square ohms]} {
    [$tech findLayer $layer_name] setResistance $ohms
  }
}
close $lef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_extracted.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_extracted.spef
}
report_eco_timing extracted
note_round_cells
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
report_eco_timing "repaired on the extracted wires"
place_and_route_changes
route_changes
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Save for the flow's final stage
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO: saved $::env(RESULTS_DIR)/6_1_fill.odb"
