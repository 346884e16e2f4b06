# Layout checks for several stages

# Fail on unconstrained endpoints and unclocked registers
proc check_timing_setup {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set found [string trim [sta::redirect_string_end]]
  if {$found ne ""} {
    puts $found
    error "timing setup check failed"
  }
  puts "Timing setup check: clean"
}

# Fail on a macro that is not fixed, off the manufacturing grid, outside
# the core or on top of another macro
proc check_macros_legal {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name lies off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "macro check failed"
  }
  puts "Macro check: [llength $boxes] macros fixed, on grid, inside the core, apart"
}

# Fail on a port without a pin, a pin on the south edge or a pin off Metal2 to Metal5
proc check_pins_placed {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set faults {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend faults "[$bterm getName] has no pin"
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
          lappend faults "[$bterm getName] is on [[$box getTechLayer] getName]"
        }
        if {[$box yMin] <= [$die yMin]} {
          lappend faults "[$bterm getName] is on the south edge"
        }
      }
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "pin check failed"
  }
  puts "Pin check: every port placed on Metal2 to Metal5, none south"
}

# Fail on an unconnected supply pin or a supply net whose shapes fall apart
proc check_supply_connected {args} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "supply check failed: [llength $faults] unconnected supply pins"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "Supply check: every supply pin connected, VDD and VSS grids whole"
}
