# Metal-only change through spare cells

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BASE_RESULTS)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Route the changed nets on the tracks that are free, as the ECO revision does
set_global_routing_layer_adjustment Metal2-Metal5 0.0
set block [ord::get_db_block]

# Read the parasitics of the base and its constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BASE_RESULTS)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC_FILE)

# Note every cell with its master, place and orientation
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "trial: [dict size $base_cells] cells in the base, fill included"

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Worst setup slack through a net, from the pins on it
proc net_slack {name} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Find a net for a spare strip: a data net with setup slack to give, driven
# by a cell, whose loads lie both far from its driver and near the strip.
# The loads near the strip move behind the spare.
proc pick_net {strip_xy taken} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(TRIAL_REACH_UM)]
  set span [ord::microns_to_dbu $::env(TRIAL_MIN_SPAN_UM)]
  set best {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [string match spare_* $name] || $name in $taken
        || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$mterm getName] in {SCD SCE CLK RESET_B} || [[$iterm getInst] isBlock]} {
        set loads {}
        break
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    set near {}
    foreach load $loads {
      if {[distance [pin_xy $load] $strip_xy] <= $reach && [distance [pin_xy $load] [pin_xy $driver]] >= $span} {
        lappend near $load
      }
    }
    if {![llength $near]} {
      continue
    }
    set slack [net_slack $name]
    if {$slack < $::env(TRIAL_MIN_SLACK_NS)} {
      continue
    }
    set score [distance [pin_xy $driver] $strip_xy]
    if {$best eq "" || $score > [lindex $best 0]} {
      set best [list $score $net $near $slack]
    }
  }
  return $best
}

proc strip_xy {group} {
  set inst [[ord::get_db_block] findInst spare_${group}_tielo]
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Nearest spare diode whose pin is still open
proc free_diode {xy} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_diode* [$inst getName]] || [[$inst findITerm A] getNet] ne "NULL"} {
      continue
    }
    set gap [distance [pin_xy [$inst findITerm A]] $xy]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best eq ""} {
    error "trial: no free spare diode"
  }
  return [lindex $best 1]
}

# Free a spare input from its tie
# The spares and their tie nets are held by dont_touch against the layout
# flow's repairs, which is lifted for the cell and net that change.
proc untie {iterm} {
  [$iterm getInst] setDoNotTouch 0
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    lappend ::touched_nets $net
  }
  $iterm disconnect
}

set touched_nets {}
set changes {}

# Put a spare buffer into a long net
set group $::env(TRIAL_BUFFER_GROUP)
set buffer [$block findInst spare_${group}_buf4]
if {$buffer eq "NULL"} {
  error "trial: no spare buffer in group $group"
}
set found [pick_net [strip_xy $group] {}]
if {$found eq ""} {
  error "trial: no net near spare group $group"
}
lassign $found score net loads slack
set first_net [$net getName]
set buffered [odb::dbNet_create $block trial_buffered]
untie [$buffer findITerm A]
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $buffered
foreach load $loads {
  $load disconnect
  $load connect $buffered
}
lappend touched_nets $net $buffered
lappend changes [format "spare buffer %s into net %s (setup slack %.3f ns), %d of its loads moved behind it" \
  [$buffer getName] $first_net $slack [llength $loads]]

# Put a spare inverter pair into another net
set group $::env(TRIAL_INVERTER_GROUP)
set first [$block findInst spare_${group}_inva]
set second [$block findInst spare_${group}_invb]
if {$first eq "NULL" || $second eq "NULL"} {
  error "trial: no spare inverter pair in group $group"
}
set found [pick_net [strip_xy $group] [list $first_net]]
if {$found eq ""} {
  error "trial: no net near spare group $group"
}
lassign $found score net loads slack
set inverted [odb::dbNet_create $block trial_inverted]
set restored [odb::dbNet_create $block trial_restored]
untie [$first findITerm A]
untie [$second findITerm A]
[$first findITerm A] connect $net
[$first findITerm Y] connect $inverted
[$second findITerm A] connect $inverted
[$second findITerm Y] connect $restored
foreach load $loads {
  $load disconnect
  $load connect $restored
}
lappend touched_nets $net $inverted $restored
lappend changes [format "spare inverters %s and %s into net %s (setup slack %.3f ns), %d of its loads moved behind them" \
  [$first getName] [$second getName] [$net getName] $slack [llength $loads]]
foreach change $changes {
  puts "trial: $change"
}

# Route the changed nets again
global_route -start_incremental
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trial: [llength [lsort -unique $touched_nets]] nets to route again"
global_route -end_incremental
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/6_trial_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas with spare diodes and wires only
# Each net over the limit takes the free diode nearest its driver, and is routed again.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_trial_antennas_$round.log]
  puts "trial: antenna round $round, $violations nets over the limit"
  if {$violations == 0} {
    break
  }
  foreach net [lsort -unique $touched_nets] {
    if {[check_antennas -net [$net getName]] == 0} {
      continue
    }
    set driver_xy {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_xy [pin_xy $iterm]
      }
    }
    set diode [free_diode $driver_xy]
    [$diode findITerm A] connect $net
    puts "trial: spare diode [$diode getName] on net [$net getName]"
    global_route -start_incremental
    odb::dbWire_destroy [$net getWire]
    global_route -end_incremental
  }
  detailed_route {*}$route_args
}
set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_trial_antennas.log]
if {$violations} {
  error "trial: $violations nets still over the antenna limit"
}

# Hold the cells to the base: no cell added, removed, moved, turned or resized
set differences 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    puts "trial: cell $name is new"
    incr differences
    continue
  }
  if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "trial: cell $name changed master, place or orientation"
    incr differences
  }
}
if {$differences || [llength [$block getInsts]] != [dict size $base_cells]} {
  error "trial: the cells differ from the base"
}
puts "trial: every cell of the base in its place, nothing added"

# Save for the flow's final stage
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "trial: saved $::env(RESULTS_DIR)/6_1_fill.odb"
