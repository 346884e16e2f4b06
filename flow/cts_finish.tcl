# Clock tree completion and timing repair

source $::env(FLOW_DIR)/clock_measure.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement

# Balance clk_cfg to clk_core
# The clk_cfg tree reaches fewer registers over a smaller area, so it is
# shorter. Buffers at its root delay it to the mean arrival of clk_core at
# the slow corner. Each step tries every delay cell and keeps the one that
# leaves the smallest difference. The steps end when none improves on it.
set core_mean [lindex [register_arrivals clk_core slow] 0]
set gap [expr {$core_mean - [lindex [register_arrivals clk_cfg slow] 0]}]
puts [format "Clock balance: clk_core - clk_cfg mean %.3f ns at slow as built" $gap]
set root_pin [lindex [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBoxes] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_location [list [ord::dbu_to_microns [$root_pin xMin]] \
  [ord::dbu_to_microns [expr {[[$block getCoreArea] yMax] - 4 * $row_height}]]]
set hand_built {}
while {$gap > 0} {
  set best ""
  foreach cell $::env(CLOCK_DELAY_CELLS) {
    set inst [insert_buffer -net clk_cfg -buffer_cell $cell -location $root_location \
      -buffer_name clk_cfg_delay -net_name clk_cfg_delay]
    estimate_parasitics -placement
    set new_gap [expr {$core_mean - [lindex [register_arrivals clk_cfg slow] 0]}]
    if {$best eq "" || abs($new_gap) < abs([lindex $best 0])} {
      set best [list $new_gap $cell]
    }
    remove_buffers [get_full_name $inst]
    estimate_parasitics -placement
  }
  lassign $best new_gap cell
  if {abs($new_gap) >= abs($gap)} {
    break
  }
  set inst [insert_buffer -net clk_cfg -buffer_cell $cell -location $root_location \
    -buffer_name clk_cfg_delay -net_name clk_cfg_delay]
  estimate_parasitics -placement
  lappend hand_built [get_full_name $inst]
  set gap $new_gap
}
puts [format "Clock balance: %d buffers at the clk_cfg root, clk_core - clk_cfg mean %.3f ns at slow" \
  [llength $hand_built] $gap]

# Find the nets of the clk_core tree ahead of the clock gates, each with
# its driver pin and whether it carries the clock inverted
proc clock_tree_nets {net} {
  set found {}
  set queue [list [list $net "" 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lappend found $item
    lassign $item net driver inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] "[$inst getName]/[[$output getMTerm] getName]" \
            [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return $found
}

# Return the distance in microns from a point to the nearest pin of a
# net, and that pin's location
proc nearest_pin {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $pin_x $pin_y]
    }
  }
  lset nearest 0 [ord::dbu_to_microns [lindex $nearest 0]]
  return $nearest
}

# Return the mean clk_core arrival at an SRAM's clock pins at the slow corner
proc sram_arrival {macro} {
  set name [$macro getName]
  set times [lmap pin {A_CLK B_CLK} {clock_arrival [get_pins $name/$pin] clk_core slow}]
  if {"" in $times} {
    error "$name has no clk_core arrival at its clock pins"
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Return the larger slew at an SRAM's clock pins, at the slow corner
proc sram_slew {macro} {
  set name [$macro getName]
  tcl::mathfunc::max {*}[lmap pin {A_CLK B_CLK} {get_property [get_pins $name/$pin] slew_max}]
}

# Drive an SRAM's clock net from a tree net through a new cell at x, y
proc hang_sram_clock {name master tree_net branch_net x y} {
  set block [ord::get_db_block]
  set driver [$block findInst $name]
  if {$driver ne "NULL"} {
    odb::dbInst_destroy $driver
  }
  set driver [odb::dbInst_create $block $master $name]
  $driver setLocation [expr {$x - [$master getWidth] / 2}] $y
  $driver setPlacementStatus PLACED
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tree_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $branch_net
    }
  }
  global_connect
  estimate_parasitics -placement
}

# Hang the SRAM clock pins on the tree ahead of the registers
# Each SRAM gets one driver, fed from the tree net whose arrival comes
# closest to the register mean less the advance. The driver stands at that
# net's nearest pin and drives the wire to the SRAM itself, so that the
# tree net gains one input pin and its registers keep their arrival.
# Arrivals are first predicted from each net's driver and distance, then
# the best few nets are tried and measured, each with drivers of several
# sizes. A second pass chooses again
# for SRAMs that the first left outside the tolerance.
set reach 800.0
set stage_delay 0.12
set wire_delay_per_um 0.0003
set trials 10
# A tree net keeps within the library's fanout limit of 8 with the new
# driver, counting its own driver pin
set fanout_limit 8
set tree_nets {}
foreach item [clock_tree_nets [[$block findBTerm clk_core] getNet]] {
  lassign $item net driver inverted
  if {$driver ne ""} {
    lappend tree_nets [list $net $inverted [clock_arrival [get_pins $driver] clk_core slow]]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set index [lsearch $macros $macro]
  set branch_net [odb::dbNet_create $block sram_clock_$index]
  $branch_net setSigType CLOCK
  foreach pin {A_CLK B_CLK} {
    [$macro findITerm $pin] connect $branch_net
  }
}

for {set pass 1} {$pass <= 2} {incr pass} {
  set core_mean [lindex [register_arrivals clk_core slow] 0]
  set target [expr {$core_mean - $::env(SRAM_CLOCK_ADVANCE)}]
  foreach macro $macros {
    set index [lsearch $macros $macro]
    set name sram_clock_driver_$index
    if {[$block findInst $name] ne "NULL" && abs([sram_arrival $macro] - $target) < $::env(SRAM_CLOCK_TOLERANCE)} {
      continue
    }
    set branch_net [$block findNet sram_clock_$index]
    lassign [[$macro findITerm A_CLK] getAvgXY] -> a_x a_y
    lassign [[$macro findITerm B_CLK] getAvgXY] -> b_x b_y
    set x [expr {($a_x + $b_x) / 2}]
    set y [expr {($a_y + $b_y) / 2}]

    set ranked {}
    foreach item $tree_nets {
      lassign $item net inverted arrival
      lassign [nearest_pin $net $x $y] distance pin_x pin_y
      if {$distance <= $reach && [llength [$net getITerms]] <= $fanout_limit} {
        set predicted [expr {$arrival + $stage_delay + $distance * $wire_delay_per_um}]
        lappend ranked [list [expr {abs($predicted - $target)}] $net $inverted $pin_x $pin_y]
      }
    }
    if {![llength $ranked]} {
      error "no clk_core tree net within $reach um of [$macro getName]"
    }

    # Start from the standing driver, if any, so that a pass never loses ground
    set best ""
    set driver [$block findInst $name]
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$driver getLocation] driver_x driver_y
          set best [list [expr {abs([sram_arrival $macro] - $target)}] [$iterm getNet] [$driver getMaster] \
            [expr {$driver_x + [[$driver getMaster] getWidth] / 2}] $driver_y]
        }
      }
    }
    foreach item [lrange [lsort -real -index 0 $ranked] 0 $trials-1] {
      lassign $item -> net inverted pin_x pin_y
      foreach cell [expr {$inverted ? $::env(SRAM_CLOCK_INVERTERS) : $::env(SRAM_CLOCK_BUFFERS)}] {
        set master [$db findMaster $cell]
        hang_sram_clock $name $master $net $branch_net $pin_x $pin_y
        set miss [expr {abs([sram_arrival $macro] - $target)}]
        if {[sram_slew $macro] <= $::env(SRAM_CLOCK_SLEW) && ($best eq "" || $miss < [lindex $best 0])} {
          set best [list $miss $net $master $pin_x $pin_y]
        }
      }
      if {$best ne "" && [lindex $best 0] < $::env(SRAM_CLOCK_TOLERANCE)} {
        break
      }
    }
    if {$best eq ""} {
      error "no tried clock driver of [$macro getName] meets the SRAM clock slew of $::env(SRAM_CLOCK_SLEW) ns"
    }
    lassign $best miss net master pin_x pin_y
    hang_sram_clock $name $master $net $branch_net $pin_x $pin_y
    puts [format "SRAM clock, pass %d: %s fed from %s by %s, early by %.3f ns at slow" $pass [$macro getName] \
      [$net getName] [$master getName] [expr {$core_mean - [sram_arrival $macro]}]]
  }
}
foreach macro $macros {
  lappend hand_built sram_clock_driver_[lsearch $macros $macro]
}

# Keep the hand-built clock cells through repair
set_dont_touch [get_cells $hand_built]
detailed_placement

# Time the built tree
# The constraints are read again so that the port budgets count from the
# mean arrival of the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_arrivals {slow fast}

# Repair the wires that the tree stretched
# The tree builder moves each clock gate to its branch, away from the logic that drives its enable, so slew is
# repaired again before timing.
repair_design_helper

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_arrivals {slow fast}
report_stage_timing {slow fast}
report_stage_cells
write_def $::env(RESULTS_DIR)/4_cts.def
