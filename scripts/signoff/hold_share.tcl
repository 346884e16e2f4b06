# Hold buffer share

set check_name hold_share
source [file join [file dirname [info script]] layout.tcl]

set limit [require_variable HOLD_SHARE_LIMIT_PCT]
if {![string is double -strict $limit]} {
  fail_check "limit '$limit' is not a number"
}
set patterns [require_variable HOLD_BUFFER_PATTERNS]

# Find the buffers that hold repair added, by the names it gives them
set hold_cells {}
set masters {}
foreach inst $cells {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend hold_cells $inst
      dict incr masters [[$inst getMaster] getName]
      break
    }
  }
}

set cell_area [area_um2 $cells]
if {$cell_area <= 0.0} {
  fail_check "no standard-cell area in $layout_def"
}
set hold_area [area_um2 $hold_cells]
set share [expr {100.0 * $hold_area / $cell_area}]

puts "Hold buffers matching $patterns: [llength $hold_cells]"
dict for {master count} [lsort -stride 2 -index 0 $masters] {
  puts [format "    %-24s %6d" $master $count]
}
puts [format "Hold buffer area:    %12.1f um2" $hold_area]
puts [format "Standard-cell area:  %12.1f um2 (filler, decap and tap cells left out)" $cell_area]
puts [format "Share: %.2f%%, limit %.2f%%" $share $limit]

if {$share > $limit} {
  puts [format "hold_share: FAIL, %.2f%% of the cell area is hold buffers, over %.2f%%" $share $limit]
  exit 1
}
puts [format "hold_share: PASS, %.2f%% of the cell area is hold buffers" $share]
