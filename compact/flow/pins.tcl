# Pin placement of the compact derivative
#
# West and east pins keep the layer, size and height of the routed 137.5 MHz base, read from the table that
# compact/edge_pins.py wrote from its DEF; an east pin keeps its distance from the east edge. North pins keep
# the base's rule: the register interface, the clocks and then the resets and test ports, in bus order on
# Metal2 at the base's pitches, over the logic column that holds the register interface. In the base that is the
# spine, whose centre is the core's; here it is the west logic column (Scan integrator specification, Compact
# derivative).

source $::env(FLOW_DIR)/checks.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# West and east pins from the base's table
set table [open $::env(COMPACT_EDGE_PINS)]
set placed_edge 0
foreach line [split [read $table] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 9} {
    error "pins: unparsed line in $::env(COMPACT_EDGE_PINS): $line"
  }
  lassign $line name edge layer x0 y0 x1 y1 distance y
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name of the base's table is no port of this netlist"
  }
  switch $edge {
    west { set x [expr {[$die xMin] + $distance}] }
    east { set x [expr {[$die xMax] - $distance}] }
    default { error "pins: $name is on edge $edge, not west or east" }
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]] \
    -force_to_die_boundary
  incr placed_edge
}
close $table
puts "Placed $placed_edge west and east pins from the base's table"

# Sort ports in bus order, bit 0 first
proc bus_order {pattern} {
  set keyed {}
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      set base $name
      set index 0
    }
    lappend keyed [list $base $index $name]
  }
  set names {}
  foreach item [lsort -dictionary -index 0 [lsort -integer -index 1 $keyed]] {
    lappend names [lindex $item 2]
  }
  return $names
}

# Spread a list of ports evenly around a center on the north edge, on the layer's tracks
proc place_north_group {names layer center pitch} {
  set die [[ord::get_db_block] getDieArea]
  set first [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set offset [expr {round(($first + $index * $pitch) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $offset [ord::dbu_to_microns [$die yMax]]] \
      -force_to_die_boundary
    incr index
  }
}

# West logic column: from the core's west edge to the westmost macro's halo
lassign $::env(MACRO_HALO) halo_x
set column_right [ord::dbu_to_microns [$core xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set column_right [expr {min($column_right, [ord::dbu_to_microns [[$inst getBBox] xMin]] - $halo_x)}]
  }
}
set column_center [expr {([ord::dbu_to_microns [$core xMin]] + $column_right) / 2}]

# North: the register interface, then the clocks, then resets and test, spaced as in the base
# The register interface has 107 pins and the test group 20, so with the clocks at the column's centre, as the
# base has them at the spine's, the first register pins would fall off the die's west corner. The whole row is
# centred on the column instead, which puts the clocks 83.5 um east of its centre.
set vertical_pitch 1.92
set north_west [bus_order cfg_*]
set clocks [concat [bus_order clk_cfg] [bus_order clk_core]]
set north_east [concat [bus_order rst_*] [bus_order test_mode] [bus_order scan_en] \
  [bus_order scan_in*] [bus_order scan_out*]]
set clock_x [expr {$column_center - ([llength $north_east] - [llength $north_west]) * $vertical_pitch / 2}]
set first_x [expr {$clock_x - ([llength $north_west] + 3) * $vertical_pitch}]
set last_x [expr {$clock_x + ([llength $north_east] + 3) * $vertical_pitch}]
if {$first_x < [ord::dbu_to_microns [$core xMin]] || $last_x > $column_right} {
  error [format "north pins from %.2f to %.2f um do not fit over the west logic column" $first_x $last_x]
}
puts [format "North pins from %.2f to %.2f um, centred on the west logic column at %.2f um, clocks at %.2f um" \
  $first_x $last_x $column_center $clock_x]
place_north_group $north_west Metal2 \
  [expr {$clock_x - ([llength $north_west] + 7) * $vertical_pitch / 2}] $vertical_pitch
place_north_group $clocks Metal2 $clock_x [expr {4 * $vertical_pitch}]
place_north_group $north_east Metal2 \
  [expr {$clock_x + ([llength $north_east] + 7) * $vertical_pitch / 2}] $vertical_pitch

check_pins_placed
check_macros_legal
write_def $::env(RESULTS_DIR)/2_2_floorplan_macro.def
