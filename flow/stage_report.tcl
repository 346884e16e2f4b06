# Stage reports

# Print setup and hold slack at each corner
proc report_stage_timing {corners} {
  foreach corner $corners {
    foreach {check side} {setup -max hold -min} {
      puts [format "Timing %-4s %-5s: worst slack %7.3f ns, total negative slack %9.3f ns" $corner $check \
        [worst_slack $side -corner $corner] [total_negative_slack $side -corner $corner]]
    }
  }
}

# Print cell count, area and utilization, and the hold buffers among them
proc report_stage_cells {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller] || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  puts [format "Cells: %d, area %.0f um2, utilization %.1f%% with the macros" $cells [expr {$cell_area / $um2}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts [format "Hold buffers: %d, area %.0f um2, %.2f%% of the cell area" $hold_cells [expr {$hold_area / $um2}] \
    [expr {100 * $hold_area / $cell_area}]]
}
