# Macro placement of the compact derivative
#
# Three columns of four SRAMs between two logic columns: the front end on the west, where the cell_ and hist_
# pins are, and the back end on the east, where the res_ pins are (Scan integrator specification, Compact
# floorplan). Column c holds age c + 1 from the west; row r holds bank r, bank 0 on the south edge. Banks 0 and 1
# face the south channel and banks 2 and 3 the north channel, and both channels open into both logic columns,
# which are the only ways between them.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Find the window buffer SRAMs and read age and bank from each name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  if {![regexp $::env(SRAM_INSTANCE_PATTERN) [string map {\\ {}} [$inst getName]] -> age bank]} {
    error "macro [$inst getName] does not match SRAM_INSTANCE_PATTERN"
  }
  lappend macros [list $inst $age $bank]
}
if {[llength $macros] != 12} {
  error "found [llength $macros] SRAMs of $::env(SRAM_NAME), expected 12"
}
set master [[lindex $macros 0 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# Columns by age, abutted, with the east logic column between the last and the core's east edge
set east_column $::env(COMPACT_EAST_COLUMN_UM)
set column_x {}
for {set age 0} {$age < 3} {incr age} {
  lappend column_x [expr {$core_right - $east_column - (3 - $age) * $macro_width}]
}
puts "Logic columns: west [format %.2f [expr {[lindex $column_x 0] - $core_left}]] um,\
  east [format %.2f $east_column] um wide"

# Rows by bank: bank 0 on the south edge with its pins up, banks 1 and 2 back to back with their pins down and
# up, bank 3 on the north edge with its pins down. The two channels share what the rows leave, and bank 1 starts
# on a row. One row stays free between the back-to-back rows, as in the base: abutted, the SRAMs' edge NWell and
# Metal2 shapes break NW.b1 and M2.b along the seam.
set back_gap $row_height
set free_height [expr {$core_top - $core_bottom - 4 * $macro_height - $back_gap}]
set bank1_y [expr {$core_bottom + round(($macro_height + $free_height / 2) / $row_height) * $row_height}]
set row_y [list $core_bottom $bank1_y [expr {$bank1_y + $macro_height + $back_gap}] [expr {$core_top - $macro_height}]]
set row_orientation {MX R0 MX R0}
puts "South channel: [format %.2f [expr {$bank1_y - $core_bottom - $macro_height}]] um,\
  north channel: [format %.2f [expr {[lindex $row_y 3] - [lindex $row_y 2] - $macro_height}]] um"

# The released scripts that place the SRAM registers and the spare strips take MX as pins up and every other
# orientation as pins down, which holds for the two that this arrangement uses
foreach orient $row_orientation {
  if {$orient ni {R0 MX}} {
    error "orientation $orient: the SRAM register and spare scripts know only R0 (pins down) and MX (pins up)"
  }
}

# Place each macro on the manufacturing grid and fix it
set grid [ord::dbu_to_microns [[ord::get_db_tech] getManufacturingGrid]]
foreach macro $macros {
  lassign $macro inst age bank
  set x [expr {round([lindex $column_x $age] / $grid) * $grid}]
  set y [expr {round([lindex $row_y $bank] / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [lindex $row_orientation $bank] -exact
  $inst setPlacementStatus FIRM
  puts [format "%-55s age %d bank %d at (%8.2f, %8.2f) %s" [$inst getName] \
    [expr {$age + 1}] $bank $x $y [lindex $row_orientation $bank]]
}
