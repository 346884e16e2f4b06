# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_y [ord::microns_to_dbu [lindex $::env(MACRO_HALO) 1]]
set tile [ord::microns_to_dbu $::env(SPARE_TILE_UM)]

# Group contents: kind, cell, and the tie of each input
# Each tie drives at most eight inputs, the library's fanout limit. The
# register's reset is tied high, since a register held in reset would cut
# its scan chain. Diode pins stay open until an ECO needs them.
set logic_group {
  tielo  sg13g2_tielo     {}
  inva   sg13g2_inv_1     {A low}
  invb   sg13g2_inv_1     {A low}
  nand2  sg13g2_nand2_1   {A high B high}
  nor2   sg13g2_nor2_1    {A low B low}
  aoi22  sg13g2_a22oi_1   {A1 high A2 high B1 high B2 high}
  oai21  sg13g2_o21ai_1   {A1 low A2 low B1 high}
  xor2   sg13g2_xor2_1    {A low B low}
  diodea sg13g2_antennanp {}
  diodeb sg13g2_antennanp {}
  tiehi  sg13g2_tiehi     {}
}
set register_group {
  tielo  sg13g2_tielo     {}
  flop   sg13g2_sdfrbpq_1 {D low RESET_B high}
  mux2   sg13g2_mux2_1    {A0 low A1 low S high}
  buf4   sg13g2_buf_4     {A low}
  inva   sg13g2_inv_1     {A low}
  invb   sg13g2_inv_1     {A low}
  nand2  sg13g2_nand2_1   {A high B high}
  nor2   sg13g2_nor2_1    {A low B low}
  diodea sg13g2_antennanp {}
  diodeb sg13g2_antennanp {}
  tiehi  sg13g2_tiehi     {}
}

proc group_width {contents} {
  set width 0
  foreach {kind cell ties} $contents {
    incr width [[[ord::get_db] findMaster $cell] getWidth]
  }
  return $width
}

# Collect the macros with their keep-out boxes and pin edges
# The four rows beyond each pin edge are kept for the registers that the
# placement places at the SRAM pins.
set ::macros {}
set reserved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  lappend ::macros [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins_up]
  if {$pins_up} {
    lappend reserved [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo_y + 4 * $::row_height}]]
  } else {
    lappend reserved [list [$box xMin] [expr {[$box yMin] - $halo_y - 4 * $::row_height}] [$box xMax] [$box yMin]]
  }
}

proc in_macro {x y} {
  lassign $::env(MACRO_HALO) halo_x halo_y
  set halo_x [ord::microns_to_dbu $halo_x]
  set halo_y [ord::microns_to_dbu $halo_y]
  foreach macro $::macros {
    lassign $macro inst left bottom right top
    if {$x >= $left - $halo_x && $x < $right + $halo_x && $y >= $bottom - $halo_y && $y < $top + $halo_y} {
      return 1
    }
  }
  return 0
}

# Rows as pieces between the macros, and the spans taken in each
set ::row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::row_pieces [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set ::taken {}
foreach box $reserved {
  lassign $box left bottom right top
  foreach piece $::row_pieces {
    lassign $piece y piece_left piece_right
    if {$y >= $bottom && $y < $top} {
      dict lappend ::taken $y [list $left $right]
    }
  }
}

# Nearest free span of a width in one row piece, or nothing
proc free_x {piece want width} {
  lassign $piece y left right
  set spans [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
  set spans [lsort -integer -index 0 $spans]
  set best ""
  set start $left
  foreach span [concat $spans [list [list $right $right]]] {
    lassign $span span_left span_right
    set end [expr {min($span_left, $right)}]
    if {$end - $start >= $width} {
      set x [expr {min(max($want, $start), $end - $width)}]
      set x [expr {$left + (($x - $left) / $::site_width) * $::site_width}]
      if {$x < $start} {
        incr x $::site_width
      }
      if {$x + $width <= $end && ($best eq "" || abs($x - $want) < abs($best - $want))} {
        set best $x
      }
    }
    set start [expr {max($start, $span_right)}]
  }
  return $best
}

# Place one group as a strip in the free row nearest its target, and tie it
proc place_group {group role contents target_x target_y clock_net} {
  set block [ord::get_db_block]
  set width [group_width $contents]
  set best {}
  foreach piece $::row_pieces {
    lassign $piece y left right orient
    set x [free_x $piece [expr {$target_x - $width / 2}] $width]
    if {$x eq ""} {
      continue
    }
    set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $::row_height / 2 - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y $orient]
    }
  }
  if {$best eq ""} {
    error "spares: no free row for group $group"
  }
  lassign $best distance x y orient
  dict lappend ::taken $y [list $x [expr {$x + $width}]]

  set nets [dict create \
    high [odb::dbNet_create $block spare_${group}_high] \
    low [odb::dbNet_create $block spare_${group}_low]]
  foreach {kind cell ties} $contents {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr x [$master getWidth]
    foreach {pin tie} $ties {
      [$inst findITerm $pin] connect [dict get $nets $tie]
    }
    switch $kind {
      tiehi { [$inst findITerm L_HI] connect [dict get $nets high] }
      tielo { [$inst findITerm L_LO] connect [dict get $nets low] }
    }

    # Clock the register from the root of its tree and give it a scan
    # input, so that it joins a chain and the clock tree like any other
    if {$kind eq "flop"} {
      set output [odb::dbNet_create $block spare_${group}_flopq]
      [$inst findITerm Q] connect $output
      [$inst findITerm SCD] connect $output
      [$inst findITerm SCE] connect [[$block findBTerm scan_en] getNet]
      [$inst findITerm CLK] connect $clock_net
    } else {
      $inst setDoNotTouch 1
    }
  }
  foreach net [dict values $nets] {
    $net setDoNotTouch 1
  }
  incr ::spare_groups
  puts [format "spares: %-6s %-5s at (%8.2f, %8.2f)" $group $role \
    [ord::dbu_to_microns [expr {$x - $width}]] [ord::dbu_to_microns $y]]
}

set ::spare_groups 0
set core_clock [[$block findBTerm clk_core] getNet]
set config_clock [[$block findBTerm clk_cfg] getNet]

# Beside each bank's read data and address registers, one row past them
foreach macro $::macros {
  lassign $macro inst left bottom right top pins_up
  if {![regexp $::env(SRAM_INSTANCE_PATTERN) [string map {\\ {}} [$inst getName]] -> age bank]} {
    error "spares: macro [$inst getName] does not match SRAM_INSTANCE_PATTERN"
  }
  set pin_xs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match B_DOUT* $pin] || [string match B_ADDR* $pin]} {
      lappend pin_xs [lindex [$iterm getAvgXY] 1]
    }
  }
  set target_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
  if {$pins_up} {
    set target_y [expr {$top + $halo_y + 5 * $::row_height}]
  } else {
    set target_y [expr {$bottom - $halo_y - 5 * $::row_height}]
  }
  place_group a[expr {$age + 1}]b$bank bank $register_group $target_x $target_y $core_clock
}

# By each port group, inside the core
foreach prefix {cell hist res cfg scan} {
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    if {[string match ${prefix}_* [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    error "spares: no ports named ${prefix}_*"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set inset [ord::microns_to_dbu 40]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set clock [expr {$prefix eq "cfg" ? $config_clock : $core_clock}]
  place_group p$prefix port $register_group $x $y $clock
}

# One group in every tile of the core that is a quarter or more free of
# macros, at the middle of its free part, alternating logic and register
# groups so that a tile's neighbours hold the other kind
set columns [expr {([$core xMax] - [$core xMin] + $tile - 1) / $tile}]
set rows [expr {([$core yMax] - [$core yMin] + $tile - 1) / $tile}]
set step [ord::microns_to_dbu 10]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {[$core xMin] + $column * $tile}]
    set bottom [expr {[$core yMin] + $row * $tile}]
    set right [expr {min($left + $tile, [$core xMax])}]
    set top [expr {min($bottom + $tile, [$core yMax])}]
    set samples 0
    set free_x_sum 0
    set free_y_sum 0
    set free 0
    for {set x [expr {$left + $step / 2}]} {$x < $left + $tile} {incr x $step} {
      for {set y [expr {$bottom + $step / 2}]} {$y < $bottom + $tile} {incr y $step} {
        incr samples
        if {$x < $right && $y < $top && ![in_macro $x $y]} {
          incr free
          incr free_x_sum $x
          incr free_y_sum $y
        }
      }
    }
    if {4 * $free < $samples} {
      continue
    }
    set contents [expr {($row + $column) % 2 ? $register_group : $logic_group}]
    place_group [format "t%02d%02d" $column $row] tile $contents \
      [expr {$free_x_sum / $free}] [expr {$free_y_sum / $free}] $core_clock
  }
}

# Report the count and the area
set count 0
set area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $size}]
  if {[string match spare_* [$inst getName]]} {
    incr count
    set area [expr {$area + $size}]
  }
}
puts [format "spares: %d groups, %d cells, %.0f um2, %.2f%% of the %.0f um2 of standard cells at this stage" \
  $::spare_groups $count $area [expr {100 * $area / $cell_area}] $cell_area]
