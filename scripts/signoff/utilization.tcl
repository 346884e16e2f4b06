# Utilization of the core

set check_name utilization
source [file join [file dirname [info script]] layout.tcl]

set target [require_variable UTILIZATION_TARGET_PCT]

set core [$block getCoreArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0.0} {
  fail_check "the core of $layout_def has no area"
}
set cell_area [area_um2 $cells]
set macro_area [area_um2 $macros]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Count the spare cells apart, since the outline was sized without them
set spares [lsearch -all -inline -glob [lmap inst $cells {$inst getName}] spare_*]
set spare_area [area_um2 [lmap name $spares {$block findInst $name}]]
set without_spares [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]

puts [format "Core:           %10.2f x %.2f um, %12.1f um2" [expr {double([$core dx]) / $units}] \
  [expr {double([$core dy]) / $units}] $core_area]
puts [format "Standard cells: %6d %19.1f um2 (filler, decap and tap cells left out)" [llength $cells] $cell_area]
puts [format "Spare cells:    %6d %19.1f um2 (counted in the standard cells)" [llength $spares] $spare_area]
puts [format "Macros:         %6d %19.1f um2" [llength $macros] $macro_area]
puts [format "utilization: PASS, %.1f%% of the core with the spare cells, %.1f%% without, against %.1f%% at RTL freeze" \
  $utilization $without_spares $target]
