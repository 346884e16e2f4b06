# Pin placement

source $::env(FLOW_DIR)/checks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_center [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
lassign $::env(MACRO_HALO) -> halo

# Find the channels as the gaps between the macro rows of the west block
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [ord::dbu_to_microns [[$inst getBBox] xMax]] < $core_center} {
    lappend spans [list [ord::dbu_to_microns [[$inst getBBox] yMin]] [ord::dbu_to_microns [[$inst getBBox] yMax]]]
  }
}
set channels {}
set covered [ord::dbu_to_microns [$core yMin]]
foreach span [lsort -real -index 0 [lsort -unique $spans]] {
  lassign $span bottom top
  if {$bottom > $covered + 2 * $halo} {
    lappend channels [list [expr {$covered + $halo}] [expr {$bottom - $halo}]]
  }
  set covered [expr {max($covered, $top)}]
}
lappend channels [list [expr {$covered + $halo}] $core_top]
if {[llength $channels] != 2} {
  error "expected a south and a north channel, found: $channels"
}
lassign $channels south_channel north_channel
puts "Pin channels: south $south_channel, north $north_channel"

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

# Spread a list of ports evenly around a center on one edge, on the layer's tracks
proc place_pin_group {names edge layer center pitch} {
  set die [[ord::get_db_block] getDieArea]
  set first [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set offset [expr {round(($first + $index * $pitch) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $offset] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $offset] }
      north { set location [list $offset [ord::dbu_to_microns [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# West: current cells at the north channel, history at the south channel
set horizontal_pitch 1.68
set vertical_pitch 1.92
place_pin_group [bus_order cell_*] west Metal3 \
  [expr {([lindex $north_channel 0] + [lindex $north_channel 1]) / 2}] $horizontal_pitch
place_pin_group [bus_order hist_*] west Metal3 \
  [expr {([lindex $south_channel 0] + [lindex $south_channel 1]) / 2}] $horizontal_pitch

# East: results at the south channel, which the decay and compare logic fill.
# At the north channel their wires crowded the strip between the east
# macros and the die's edge.
place_pin_group [bus_order res_*] east Metal3 \
  [expr {([lindex $south_channel 0] + [lindex $south_channel 1]) / 2}] $horizontal_pitch

# North, over the spine: the register interface, then the clocks at the
# center, then resets and test
set north_west [bus_order cfg_*]
set clocks [concat [bus_order clk_cfg] [bus_order clk_core]]
set north_east [concat [bus_order rst_*] [bus_order test_mode] [bus_order scan_en] \
  [bus_order scan_in*] [bus_order scan_out*]]
place_pin_group $north_west north Metal2 \
  [expr {$core_center - ([llength $north_west] + 7) * $vertical_pitch / 2}] $vertical_pitch
place_pin_group $clocks north Metal2 $core_center [expr {4 * $vertical_pitch}]
place_pin_group $north_east north Metal2 \
  [expr {$core_center + ([llength $north_east] + 7) * $vertical_pitch / 2}] $vertical_pitch

check_pins_placed
check_macros_legal
write_def $::env(RESULTS_DIR)/2_2_floorplan_macro.def
