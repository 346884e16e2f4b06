# Macro placement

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

# Columns: banks 0 and 1 flush with the west edge, banks 2 and 3 flush with
# the east edge, and the spine between them
set column_x [list $core_left \
  [expr {$core_left + $macro_width}] \
  [expr {$core_right - 2 * $macro_width}] \
  [expr {$core_right - $macro_width}]]
set spine [expr {[lindex $column_x 2] - [lindex $column_x 1] - $macro_width}]
puts "Spine between the macro blocks: [format %.2f $spine] um"

# Rows: age 3 on the south edge with its pins up, ages 2 and 1 back to back
# with their pins down and up, so that each pin edge faces a channel. The two
# channels share what the macro rows leave, and age 2 starts on a row.
# Keep one row between the back-to-back rows: abutted, the SRAMs' edge NWell
# and Metal2 shapes break NW.b1 (1.8 um) and M2.b (0.21 um) all along the seam.
set back_gap $row_height
set free_height [expr {$core_top - $core_bottom - 3 * $macro_height - $back_gap}]
set age2_y [expr {$core_bottom + \
  round(($macro_height + $free_height / 2) / $row_height) * $row_height}]
set row_y [list [expr {$age2_y + $macro_height + $back_gap}] $age2_y $core_bottom]
set row_orientation {MX R0 MX}
puts "South channel: [format %.2f [expr {$age2_y - $core_bottom - $macro_height}]] um,\
  north channel: [format %.2f [expr {$core_top - $age2_y - 2 * $macro_height - $back_gap}]] um"

# Place each macro on the manufacturing grid and fix it
set grid [ord::dbu_to_microns [[ord::get_db_tech] getManufacturingGrid]]
foreach macro $macros {
  lassign $macro inst age bank
  set x [expr {round([lindex $column_x $bank] / $grid) * $grid}]
  set y [expr {round([lindex $row_y $age] / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [lindex $row_orientation $age] -exact
  $inst setPlacementStatus FIRM
  puts [format "%-55s age %d bank %d at (%8.2f, %8.2f) %s" [$inst getName] \
    [expr {$age + 1}] $bank $x $y [lindex $row_orientation $age]]
}
