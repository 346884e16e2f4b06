# Metal-only change: apply a plan of spare connections to a routed layout
# The plan comes from eco/metal/plan.py. Only connections change: no cell is added, removed, moved or resized,
# and the changed nets are routed again on Metal1 to Metal5.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BASE_RESULTS)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Route the changed nets on the tracks that are free
set_global_routing_layer_adjustment Metal2-Metal5 0.0
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(BASE_RESULTS)/6_final.sdc

# Note every cell with its master, place and orientation
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "metal: [dict size $start_cells] cells in the start, fill included"

# Names as the plan gives them, with or without the escapes that DEF puts before brackets
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

proc plan_inst {name} {
  set inst [find_object inst $name]
  if {$inst eq "NULL"} {
    error "metal: the plan names cell $name, which the layout does not hold"
  }
  return $inst
}

proc plan_iterm {inst_name pin} {
  set iterm [[plan_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: cell $inst_name has no pin $pin"
  }
  return $iterm
}

proc plan_net {name} {
  set net [find_object net $name]
  if {$net eq "NULL"} {
    error "metal: the plan names net $name, which the layout does not hold"
  }
  return $net
}

proc touch {net} {
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    lappend ::touched_nets $net
  }
}

# Put a pin on a net, off its tie or its old net
proc move_pin {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Read the plan
set plan_file $::env(METAL_PLAN)
set plan_lines {}
set handle [open $plan_file]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend plan_lines $line
}
close $handle
puts "metal: [llength $plan_lines] plan lines from $plan_file"

set touched_nets {}
set used_spares {}

# Output nets first, so that every connection finds its net
foreach line $plan_lines {
  set words [split $line]
  switch [lindex $words 0] {
    gate - repeater {
      lassign [lrange $words 1 end] name kind inst_name group
      set name [string trim $name "{}"]
      set inst_name [string trim $inst_name "{}"]
      lappend used_spares $inst_name
      [plan_inst $inst_name] setDoNotTouch 0
    }
    output {
      lassign [lrange $words 1 end] inst_name pin name
      set inst_name [string trim $inst_name "{}"]
      set name [string trim $name "{}"]
      set iterm [plan_iterm $inst_name $pin]
      if {[find_object net $name] ne "NULL"} {
        error "metal: net $name of the plan exists in the start"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
      } else {
        # A spare register's output already runs its scan chain on; the net takes the list's name
        $net rename $name
      }
      touch $net
    }
  }
}

# Then the connections, in the plan's order
foreach line $plan_lines {
  set words [split $line]
  set verb [lindex $words 0]
  switch $verb {
    connect - cut - move {
      lassign [lrange $words 1 end] inst_name pin name
      set inst_name [string trim $inst_name "{}"]
      set name [string trim $name "{}"]
      move_pin [plan_iterm $inst_name $pin] [plan_net $name]
      puts "metal: $verb $inst_name/$pin to $name"
    }
    keep {
      lassign [lrange $words 1 end] inst_name pin level
      set inst_name [string trim $inst_name "{}"]
      set net [[plan_iterm $inst_name $pin] getNet]
      if {$net eq "NULL" || ![string match "spare_*_$level" [$net getName]]} {
        error "metal: $inst_name/$pin is not on a $level tie"
      }
    }
    gate - repeater - output {}
    default {
      error "metal: unknown plan line: $line"
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
puts "metal: [llength $used_spares] spares used, [llength $touched_nets] nets to route again"

# Route the changed nets again
global_route -start_incremental
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Transition and slack of the changed nets, on wires estimated from the global route
# Each pin on them must stay under the revision's transition limit with the flow's slew margin.
estimate_parasitics -global_routing
set slew_limit [expr {$::env(METAL_SLEW_LIMIT_NS) * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set over 0
foreach net $touched_nets {
  set worst_slew 0
  set worst_setup ""
  set worst_hold ""
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < 1e20 && ($worst_setup eq "" || $setup < $worst_setup)} {
      set worst_setup $setup
    }
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold < 1e20 && ($worst_hold eq "" || $hold < $worst_hold)} {
      set worst_hold $hold
    }
  }
  puts [format "metal: net %-48s slew %.3f ns, setup slack %s ns, hold slack %s ns" [$net getName] $worst_slew \
    [expr {$worst_setup eq "" ? "-" : [format %.3f $worst_setup]}] [expr {$worst_hold eq "" ? "-" : [format %.3f $worst_hold]}]]
  if {$worst_slew > $slew_limit} {
    puts "metal: net [$net getName] is over [format %.3f $slew_limit] ns"
    incr over
  }
}
if {$over} {
  error "metal: $over changed nets over the transition limit with the flow's margin; repeat the wires closer"
}

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/6_metal_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Nearest spare diode whose pin is still open
proc free_diode {xy} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_diode* [$inst getName]] || [[$inst findITerm A] getNet] ne "NULL"} {
      continue
    }
    lassign [[$inst findITerm A] getAvgXY] found x y
    set gap [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best eq ""} {
    error "metal: no free spare diode"
  }
  return [lindex $best 1]
}

# Repair antennas with spare diodes and wires only
set diodes_used {}
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_metal_antennas_$round.log]
  puts "metal: antenna round $round, $violations nets over the limit"
  if {$violations == 0} {
    break
  }
  foreach net $touched_nets {
    if {[check_antennas -net [$net getName]] == 0} {
      continue
    }
    set xy {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set xy [list $x $y]
      }
    }
    set diode [free_diode $xy]
    $diode setDoNotTouch 0
    [$diode findITerm A] connect $net
    lappend diodes_used [$diode getName]
    puts "metal: spare diode [$diode getName] on net [$net getName]"
    global_route -start_incremental
    odb::dbWire_destroy [$net getWire]
    global_route -end_incremental
  }
  detailed_route {*}$route_args
}
set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_metal_antennas.log]
if {$violations} {
  error "metal: $violations nets still over the antenna limit"
}
puts "metal: spare diodes used: [expr {[llength $diodes_used] ? [join $diodes_used {, }] : {none, no net was over the antenna limit}}]"

# Hold the cells to the start: no cell added, removed, moved, turned or resized
set differences 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "metal: cell $name is new"
    incr differences
    continue
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "metal: cell $name changed master, place or orientation"
    incr differences
  }
}
if {$differences || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "metal: the cells differ from the start"
}
puts "metal: every cell of the start in its place, nothing added"

# Record the spares used, for the spare-cell check and the hand-off's table
set handle [open $::env(RESULTS_DIR)/6_metal_spares.txt w]
puts $handle "# Spares that the metal-only change used, written by eco/metal/apply.tcl from $plan_file"
foreach name [concat $used_spares $diodes_used] {
  puts $handle $name
}
close $handle

# Save for the flow's final stage
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "metal: saved $::env(RESULTS_DIR)/6_1_fill.odb"
