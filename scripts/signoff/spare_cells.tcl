# Spare cells

set check_name spare_cells
source [file join [file dirname [info script]] layout.tcl]

set tile [ord::microns_to_dbu [require_variable SPARE_TILE_UM]]
set halo [require_variable SPARE_MACRO_HALO_UM]
if {[llength $halo] != 2 || ![string is double -strict [lindex $halo 0]]
    || ![string is double -strict [lindex $halo 1]]} {
  fail_check "SPARE_MACRO_HALO_UM is '$halo', not an x and a y halo in um"
}
set halo_x [ord::microns_to_dbu [lindex $halo 0]]
set halo_y [ord::microns_to_dbu [lindex $halo 1]]
set sram_pattern {g_age\[([0-9])\].*g_bank\[([0-9])\]}

# Read the library's functions, to tell buffers and inverters apart
set liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
require_file $liberty "Liberty"
if {[catch {read_liberty $liberty} message]} {
  fail_check "Liberty not read: $message"
}

# Contents of the two group types: kind, cell, and the tie of each input
set logic_contents {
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
set register_contents {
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
set tie_fanout_limit 8
set area_share_range {1.5 2.5}
set bank_distance [ord::microns_to_dbu 40]
set port_distance [ord::microns_to_dbu 150]
set port_prefixes {cell hist res cfg scan}

set failures {}
proc fail {section message} {
  puts "  FAIL $section: $message"
  lappend ::failures [list $section $message]
}

proc um {dbu} {
  return [format %.2f [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && [$cell is_buffer]}]
}

proc is_inverter {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && [$cell is_inverter]}]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc net_loads {net skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $skip && ![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Exact area of the union of boxes within a clip box
proc covered_area {boxes clip} {
  lassign $clip clip_left clip_bottom clip_right clip_top
  set xs [list $clip_left $clip_right]
  set ys [list $clip_bottom $clip_top]
  foreach box $boxes {
    lassign $box left bottom right top
    lappend xs [expr {min(max($left, $clip_left), $clip_right)}] [expr {min(max($right, $clip_left), $clip_right)}]
    lappend ys [expr {min(max($bottom, $clip_bottom), $clip_top)}] [expr {min(max($top, $clip_bottom), $clip_top)}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set area [expr {$area + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# Collect the spare cells by group and kind
set spares {}
set spare_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spare_cells $inst
  if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)$} $name -> group kind]} {
    fail count "instance $name is not named spare_<group>_<kind>"
    continue
  }
  dict set spares $group $kind $inst
}
if {[llength $spare_cells] == 0} {
  fail_check "no spare cells in $layout_def"
}
puts "$check_name: [llength $spare_cells] spare cells in [dict size $spares] groups"

# Name the SRAMs by age and bank, and find their pin edges
# The pin edge is the one nearer the read data and address pins, whatever the orientation says.
set srams {}
set keepouts {}
foreach macro $macros {
  set name [string map {\\ {}} [$macro getName]]
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] $name]
  if {![regexp $sram_pattern $name -> age bank]} {
    fail count "macro $name does not name an age and a bank"
    continue
  }
  set pin_ys {}
  foreach iterm [$macro getITerms] {
    if {[string match B_DOUT* [[$iterm getMTerm] getName]] || [string match B_ADDR* [[$iterm getMTerm] getName]]} {
      lappend pin_ys [lindex [$iterm getAvgXY] 2]
    }
  }
  if {![llength $pin_ys]} {
    fail count "macro $name has no placed B_DOUT or B_ADDR pins"
    continue
  }
  set pin_y [expr {[tcl::mathop::+ {*}$pin_ys] / double([llength $pin_ys])}]
  set edge [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin]) ? "top" : "bottom"}]
  dict set srams a[expr {$age + 1}]b$bank [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $edge]
}

# Expected groups: tiles a quarter or more free of macros and halos, one per SRAM, one per port prefix
set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin] + $tile - 1) / $tile}]
set rows [expr {([$core yMax] - [$core yMin] + $tile - 1) / $tile}]
set expected {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {[$core xMin] + $column * $tile}]
    set bottom [expr {[$core yMin] + $row * $tile}]
    set right [expr {min($left + $tile, [$core xMax])}]
    set top [expr {min($bottom + $tile, [$core yMax])}]
    set covered [covered_area $keepouts [list $left $bottom $right $top]]
    set free [expr {double($right - $left) * ($top - $bottom) - $covered}]
    if {4.0 * $free >= double($tile) * $tile} {
      set type [expr {($row + $column) % 2 ? "register" : "logic"}]
      dict set expected [format t%02d%02d $column $row] [list tile $type [list $left $bottom $right $top]]
    }
  }
}
set tile_count [dict size $expected]
for {set age 1} {$age <= 3} {incr age} {
  for {set bank 0} {$bank < 4} {incr bank} {
    if {![dict exists $srams a${age}b$bank]} {
      fail count "no SRAM for bank group a${age}b$bank (g_age\[[expr {$age - 1}]\], g_bank\[$bank\])"
    }
    dict set expected a${age}b$bank [list bank register {}]
  }
}
foreach prefix $port_prefixes {
  dict set expected p$prefix [list port register {}]
}
puts "$check_name: core [um [$core dx]] x [um [$core dy]] um, $columns x $rows tiles of [um $tile] um,\
  $tile_count tile groups, 12 bank groups and [llength $port_prefixes] port groups expected"

# Count the groups and their contents
puts "$check_name: count"
set kind_counts {}
dict for {group want} $expected {
  lassign $want role type
  set contents [set ${type}_contents]
  if {![dict exists $spares $group]} {
    fail count "$role group $group ($type) missing"
    continue
  }
  set found [dict get $spares $group]
  foreach {kind cell ties} $contents {
    if {![dict exists $found $kind]} {
      fail count "$group has no $kind ($cell)"
      continue
    }
    set master [[[dict get $found $kind] getMaster] getName]
    if {$master ne $cell} {
      fail count "spare_${group}_$kind is $master, not $cell"
    }
    dict incr kind_counts "$kind $master"
  }
  set kinds [lmap {kind cell ties} $contents {set kind}]
  foreach kind [dict keys $found] {
    if {$kind ni $kinds} {
      fail count "spare_${group}_$kind is not part of a $type group"
    }
  }
}
dict for {group found} $spares {
  if {![dict exists $expected $group]} {
    fail count "group $group ([join [dict keys $found] {, }]) is not expected in this layout"
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match spare_* $name] && !([regexp {^spare_([a-z0-9]+)_(high|low|flopq)$} $name -> group role]
      && [dict exists $spares $group])} {
    fail count "net $name is not a tie or register net of a spare group"
  }
}
set roles {}
dict for {group want} $expected {
  if {[dict exists $spares $group]} {
    dict incr roles [lindex $want 0]
  }
}
puts [format "  %-7s %-18s %5s" kind cell count]
foreach entry [lsort -index 0 [dict keys $kind_counts]] {
  lassign $entry kind cell
  puts [format "  %-7s %-18s %5d" $kind $cell [dict get $kind_counts $entry]]
}
puts "  groups found: [join [lmap {role count} $roles {list $count $role}] {, }]"

# Area share and utilization
puts "$check_name: area"
set cell_area [area_um2 $cells]
set spare_area [area_um2 $spare_cells]
set macro_area [area_um2 $macros]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$cell_area <= 0.0 || $core_area <= 0.0} {
  fail_check "no standard cell or core area in $layout_def"
}
set share [expr {100.0 * $spare_area / $cell_area}]
set with_spares [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set without_spares [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]
puts [format "  spares %.1f um2 of %.1f um2 of standard cells (filler and tap cells left out), %.2f%%" \
  $spare_area $cell_area $share]
puts [format "  core utilization %.2f%% with the spares, %.2f%% without" $with_spares $without_spares]
lassign $area_share_range share_low share_high
if {$share < $share_low || $share > $share_high} {
  fail area [format "spare share %.2f%% is outside %.1f%% to %.1f%%" $share $share_low $share_high]
}

# Spread over the core
puts "$check_name: spread"
set strips {}
dict for {group found} $spares {
  set strip_cells [lsort -integer -index 0 [lmap inst [dict values $found] {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
  }]]
  set left [lindex $strip_cells 0 0]
  set bottom [lindex $strip_cells 0 1]
  set right $left
  set top $bottom
  set breaks {}
  set previous [lindex $strip_cells 0]
  foreach cell $strip_cells {
    lassign $cell cell_left cell_bottom cell_right cell_top name
    lassign $previous previous_left previous_bottom previous_right previous_top previous_name
    if {$cell ne $previous && ($cell_bottom != $previous_bottom || $cell_left != $previous_right)} {
      lappend breaks "$name at ([um $cell_left], [um $cell_bottom]) after $previous_name"
    }
    set previous $cell
    set bottom [expr {min($bottom, $cell_bottom)}]
    set right [expr {max($right, $cell_right)}]
    set top [expr {max($top, $cell_top)}]
    foreach keepout $keepouts {
      lassign $keepout keep_left keep_bottom keep_right keep_top macro
      if {$cell_left < $keep_right && $cell_right > $keep_left
          && $cell_bottom < $keep_top && $cell_top > $keep_bottom} {
        fail spread "$name overlaps $macro or its halo"
      }
    }
  }
  if {[llength $breaks]} {
    fail spread "group $group is not one abutting strip in one row: [join $breaks {, }]"
  }
  dict set strips $group [list $left $bottom $right $top]
}
set checked 0
dict for {group strip} $strips {
  if {![dict exists $expected $group]} {
    continue
  }
  lassign $strip left bottom right top
  set x [expr {($left + $right) / 2.0}]
  set y [expr {($bottom + $top) / 2.0}]
  lassign [dict get $expected $group] role type box
  switch $role {
    tile {
      lassign $box tile_left tile_bottom tile_right tile_top
      if {$x < $tile_left || $x >= $tile_right || $y < $tile_bottom || $y >= $tile_top} {
        fail spread "$group centre ([um $x], [um $y]) lies outside its tile ([um $tile_left], [um $tile_bottom])\
          to ([um $tile_right], [um $tile_top])"
      }
    }
    bank {
      if {![dict exists $srams $group]} {
        continue
      }
      lassign [dict get $srams $group] macro macro_left macro_bottom macro_right macro_top edge
      set distance [expr {$edge eq "top" ? $y - $macro_top : $macro_bottom - $y}]
      puts "  $group [um $distance] um beyond the $edge pin edge of $macro"
      if {($edge eq "top" && $bottom < $macro_top) || ($edge eq "bottom" && $top > $macro_bottom)
          || $distance > $bank_distance} {
        fail spread "$group centre is [um $distance] um from the $edge pin edge of $macro,\
          not 0 to [um $bank_distance] um beyond it"
      }
      if {$left < $macro_left || $right > $macro_right} {
        fail spread "$group from x [um $left] to [um $right] um leaves the x extent of $macro,\
          [um $macro_left] to [um $macro_right] um"
      }
    }
    port {
      set xs {}
      set ys {}
      foreach bterm [$block getBTerms] {
        if {[string match [string range $group 1 end]_* [$bterm getName]]} {
          foreach bpin [$bterm getBPins] {
            set pin_box [$bpin getBBox]
            lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            lappend ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
          }
        }
      }
      if {![llength $xs]} {
        fail spread "no pins of ports [string range $group 1 end]_* for group $group"
        continue
      }
      set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
      puts "  $group [um $distance] um from the centroid ([um $pin_x], [um $pin_y]) of [llength $xs] port pins"
      if {$distance > $port_distance} {
        fail spread "$group centre ([um $x], [um $y]) is [um $distance] um from the centroid of its port pins,\
          over [um $port_distance] um"
      }
    }
  }
  incr checked
}
puts "  $checked groups checked against their tiles, SRAMs and ports, [llength $keepouts] macro halos kept clear"

# Ties
puts "$check_name: ties"
set tied_pins 0
dict for {group found} $spares {
  if {![dict exists $expected $group]} {
    continue
  }
  set contents [set [lindex [dict get $expected $group] 1]_contents]
  set tied_inputs {}
  foreach {kind cell ties} $contents {
    dict set tied_inputs $kind $ties
  }
  set tie_nets {}
  foreach {polarity cell output} {high sg13g2_tiehi L_HI low sg13g2_tielo L_LO} {
    set ties [lmap inst [dict values $found] {
      if {[[$inst getMaster] getName] ne $cell} continue
      set inst
    }]
    if {[llength $ties] != 1} {
      fail ties "$group has [llength $ties] $cell cells, not one"
      continue
    }
    set tie [lindex $ties 0]
    set net [[$tie findITerm $output] getNet]
    if {$net eq "NULL"} {
      fail ties "[$tie getName]/$output drives nothing"
      continue
    }
    dict set tie_nets $polarity $net
    if {[llength [$net getBTerms]]} {
      fail ties "tie net [$net getName] reaches port [[lindex [$net getBTerms] 0] getName]"
    }
    set loads [net_loads $net [$tie findITerm $output]]
    if {[llength $loads] > $tie_fanout_limit} {
      fail ties "[$tie getName] drives [llength $loads] pins, over $tie_fanout_limit"
    }
    foreach load $loads {
      set load_name [[$load getInst] getName]
      set pin [[$load getMTerm] getName]
      if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)$} $load_name -> load_group load_kind] || $load_group ne $group} {
        fail ties "tie net [$net getName] of $group reaches [pin_name $load]"
      } elseif {![dict exists $tied_inputs $load_kind] || ![dict exists [dict get $tied_inputs $load_kind] $pin]
          || [dict get $tied_inputs $load_kind $pin] ne $polarity} {
        fail ties "[pin_name $load] is tied $polarity but is not a tied input"
      }
    }
  }
  foreach {kind cell ties} $contents {
    if {![dict exists $found $kind]} {
      continue
    }
    set inst [dict get $found $kind]
    foreach {pin polarity} $ties {
      incr tied_pins
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        fail ties "[$inst getName] has no pin $pin"
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail ties "[pin_name $iterm] is open, not tied $polarity"
      } elseif {![dict exists $tie_nets $polarity] || [dict get $tie_nets $polarity] ne $net} {
        set driver [net_driver $net]
        set source [expr {$driver eq "" ? "undriven net [$net getName]" : [pin_name $driver]}]
        fail ties "[pin_name $iterm] is on $source, not on the $polarity tie of $group"
      }
    }
  }
}
puts "  $tied_pins tied inputs checked"

# Loads of a register output that are no scan input
# A scan output may pass buffers, hold buffers included, on its way to a scan input or a scan-out port.
proc scan_path_problems {net start depth} {
  set problems {}
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      lappend problems "port [$bterm getName]"
    }
  }
  foreach load [net_loads $net $start] {
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {$pin eq "SCD"} {
      continue
    }
    set outputs [signal_pins $inst output]
    if {[is_buffer $inst] && [llength $outputs] == 1 && $depth < 16} {
      set next [[lindex $outputs 0] getNet]
      if {$next eq "NULL"} {
        lappend problems "[pin_name $load], a buffer that drives nothing"
      } else {
        lappend problems {*}[scan_path_problems $next [lindex $outputs 0] [expr {$depth + 1}]]
      }
      continue
    }
    lappend problems [pin_name $load]
  }
  return $problems
}

# Outputs left unloaded, and the register outputs on the scan chain only
puts "$check_name: outputs"
set outputs_checked 0
dict for {group found} $spares {
  dict for {kind inst} $found {
    set cell [[$inst getMaster] getName]
    if {$cell in {sg13g2_tiehi sg13g2_tielo}} {
      continue
    }
    if {$cell eq "sg13g2_antennanp"} {
      foreach iterm [signal_pins $inst input] {
        if {[$iterm getNet] ne "NULL"} {
          fail outputs "[pin_name $iterm] is on net [[$iterm getNet] getName], not open"
        }
      }
      continue
    }
    foreach iterm [signal_pins $inst output] {
      incr outputs_checked
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        if {$kind eq "flop"} {
          fail outputs "[pin_name $iterm] is open, not on the scan chain"
        }
        continue
      }
      if {$kind ne "flop"} {
        set loads [lmap load [net_loads $net $iterm] {pin_name $load}]
        lappend loads {*}[lmap bterm [$net getBTerms] {list port [$bterm getName]}]
        if {[llength $loads]} {
          fail outputs "[pin_name $iterm] drives [join $loads {, }] on net [$net getName]"
        }
        continue
      }
      set loads [net_loads $net $iterm]
      if {![llength $loads] && ![llength [$net getBTerms]]} {
        fail outputs "[pin_name $iterm] drives nothing, so the register is off the scan chain"
      }
      foreach load $loads {
        if {[$load getInst] eq $inst} {
          fail outputs "[pin_name $iterm] loops back to its own [[$load getMTerm] getName], off the scan chain"
        }
      }
      set problems [scan_path_problems $net $iterm 0]
      if {[llength $problems]} {
        fail outputs "[pin_name $iterm] reaches [join $problems {, }], not scan inputs only"
      }
    }
  }
}
puts "  $outputs_checked outputs checked"

# Trace a pin's net back to an input port through buffers and inverters
# The placement's repair splits long nets with inverter pairs, so an even number of inverters counts as a buffer
# where the polarity matters.
proc trace_to_port {net port polarity depth} {
  set inverters 0
  for {set step 0} {$step < $depth} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {[$bterm getName] ne $port} {
          return [list "comes from port [$bterm getName], not $port" $step]
        }
        if {$polarity eq "kept" && $inverters % 2} {
          return [list "reaches $port through $inverters inverters, an odd number" $step]
        }
        return [list "" $step]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "net [$net getName] has no driver" $step]
    }
    set inst [$driver getInst]
    if {[is_inverter $inst]} {
      incr inverters
    } elseif {![is_buffer $inst]} {
      return [list "passes [$inst getName] ([[$inst getMaster] getName]), not a buffer or inverter" $step]
    }
    set inputs [signal_pins $inst input]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return [list "[$inst getName] has an open input" $step]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "does not reach $port within $depth cells" $step]
}

# Registers: clock, scan enable, scan input and reset, then every spare fixed
puts "$check_name: registers"
set registers 0
set depths {CLK 0 SCE 0}
dict for {group found} $spares {
  if {![dict exists $found flop]} {
    continue
  }
  incr registers
  set flop [dict get $found flop]
  set clock [expr {$group eq "pcfg" ? "clk_cfg" : "clk_core"}]
  foreach {pin port polarity} [list CLK $clock any SCE scan_en kept] {
    set iterm [$flop findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      fail registers "[pin_name $iterm] is open, not on $port"
      continue
    }
    lassign [trace_to_port [$iterm getNet] $port $polarity 64] problem depth
    dict set depths $pin [expr {max([dict get $depths $pin], $depth)}]
    if {$problem ne ""} {
      fail registers "[pin_name $iterm] $problem"
    }
  }
  set scan_in [[$flop findITerm SCD] getNet]
  if {$scan_in eq "NULL"} {
    fail registers "[$flop getName]/SCD is open, off the scan chain"
  } elseif {[set driver [net_driver $scan_in]] ne "" && [$driver getInst] eq $flop} {
    fail registers "[$flop getName]/SCD is on its own output, off the scan chain"
  } elseif {[string match spare_*_high [$scan_in getName]] || [string match spare_*_low [$scan_in getName]]} {
    fail registers "[$flop getName]/SCD is tied on [$scan_in getName], off the scan chain"
  }
  set reset [[$flop findITerm RESET_B] getNet]
  if {$reset eq "NULL" || [set driver [net_driver $reset]] eq ""
      || [[[$driver getInst] getMaster] getName] ne "sg13g2_tiehi"} {
    fail registers "[$flop getName]/RESET_B is not tied high"
  }
}
set unfixed 0
foreach inst $spare_cells {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail registers "[$inst getName] is [$inst getPlacementStatus], not FIXED"
    incr unfixed
  }
}
puts "  $registers registers traced, at most [dict get $depths CLK] cells from CLK to its clock port,\
  [dict get $depths SCE] from SCE to scan_en"
puts "  [expr {[llength $spare_cells] - $unfixed}] of [llength $spare_cells] spares FIXED"

# Summary
if {[llength $failures]} {
  set sections [lsort -unique [lmap failure $failures {lindex $failure 0}]]
  set count [llength $failures]
  fail_check "$count [expr {$count == 1 ? "problem" : "problems"}] in [join $sections {, }]"
}
puts [format "%s: PASS, %d groups, %d cells, %.0f um2 (%.2f%% of the standard cells),\
  utilization %.2f%% with spares, %.2f%% without" $check_name [dict size $spares] [llength $spare_cells] \
  $spare_area $share $with_spares $without_spares]
