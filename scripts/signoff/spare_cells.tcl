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
if {[info exists ::env(SPARE_AREA_SHARE)] && $::env(SPARE_AREA_SHARE) ne ""} {
  set area_share_range $::env(SPARE_AREA_SHARE)
}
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

proc optional_variable {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Names without the escapes that DEF puts before brackets
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

# Lines of a list or plan without comments, with their numbers
proc statement_lines {path} {
  set handle [open $path]
  set lines {}
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} {
      lappend lines [list $number $line]
    }
  }
  close $handle
  return $lines
}

# Change list and plan of a metal-only revision
# A released layout has neither, and every spare stays on its ties.
set plan_file [optional_variable SPARE_PLAN]
set list_file [optional_variable SPARE_CHANGE_LIST]
set used_file [optional_variable SPARE_USED]
set metal [expr {$plan_file ne "" || $list_file ne "" || $used_file ne ""}]
set used_spares {}
set plan_spares {}
if {$metal} {
  require_file $list_file "change list (SPARE_CHANGE_LIST)"
  require_file $plan_file "plan (SPARE_PLAN)"
  if {$used_file ne ""} {
    require_file $used_file "list of used spares (SPARE_USED)"
  }

  # Read the change list
  set list_kinds {flop mux2 buf4 inv nand2 nor2 aoi22 oai21 xor2}
  set list_gates {}
  set list_decodes {}
  set list_cuts {}
  set list_wires {}
  set list_budget {}
  foreach entry [statement_lines $list_file] {
    lassign $entry number line
    set where "[file tail $list_file]:$number"
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
      decode {
        if {![regexp {^decode\s+(\S+)\s*=\s*\S} $line -> name]} {
          fail_check "$where: decode not parsed: $line"
        }
        dict set list_decodes $name $where
      }
      gate {
        lassign $words verb name kind
        if {[llength $words] < 4 || $kind ni $list_kinds} {
          fail_check "$where: gate not parsed, it needs a name, one of the kinds [join $list_kinds {, }] and pins: $line"
        }
        if {[dict exists $list_gates $name]} {
          fail_check "$where: gate $name is given twice"
        }
        set clock ""
        set pins {}
        foreach word [lrange $words 3 end] {
          if {![regexp {^([^=]+)=(.+)$} $word -> key value]} {
            fail_check "$where: $word is not PIN=NET"
          }
          if {$key eq "clock"} {
            set clock $value
          } else {
            dict set pins $key $value
          }
        }
        dict set list_gates $name [list $kind $clock $pins $where]
      }
      cut {
        if {[llength $words] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> register pin]} {
          fail_check "$where: cut not parsed, it is REGISTER/PIN NET: $line"
        }
        lappend list_cuts [list $register $pin [lindex $words 2] $where]
      }
      wire {
        if {[llength $words] != 3 || ![regexp {^every=[0-9.]+$} [lindex $words 2]]} {
          fail_check "$where: wire not parsed, it is NET every=UM: $line"
        }
        dict set list_wires [lindex $words 1] $where
      }
      budget {
        if {[llength $words] < 3} {
          fail_check "$where: budget not parsed, it is GROUP KIND=COUNT ...: $line"
        }
        foreach word [lrange $words 2 end] {
          if {![regexp {^([a-z0-9]+)=([0-9]+)$} $word -> kind count]} {
            fail_check "$where: $word is not KIND=COUNT"
          }
          dict set list_budget [lindex $words 1] $kind $count
        }
      }
      default {
        fail_check "$where: statement not parsed: $line"
      }
    }
  }
  if {![dict size $list_gates]} {
    fail_check "no gate statement in $list_file"
  }

  # Read the plan: the spares it takes, the pins as its lines leave them, its outputs and cuts
  set plan_words {gate 5 repeater 5 connect 4 move 4 keep 4 output 4 cut 4}
  set plan_names {}
  set plan_lines {}
  foreach entry [statement_lines $plan_file] {
    lassign $entry number line
    set where "[file tail $plan_file]:$number"
    if {[catch {llength $line} count] || ![dict exists $plan_words [lindex $line 0]]
        || $count != [dict get $plan_words [lindex $line 0]]} {
      fail_check "$where: plan line not parsed: $line"
    }
    lassign $line verb first second third fourth
    switch $verb {
      gate - repeater {
        if {[dict exists $plan_spares $third]} {
          fail_check "$where: the plan takes $third twice"
        }
        if {[dict exists $plan_names $first]} {
          fail_check "$where: the plan names two spares $first"
        }
        dict set plan_spares $third [list $verb $first $second $fourth $where]
        dict set plan_names $first $third
      }
      keep {
        if {$third ni {low high}} {
          fail_check "$where: keep names level $third, not low or high"
        }
      }
    }
    lappend plan_lines [list $where $verb $first $second $third]
  }
  if {![dict size $plan_spares]} {
    fail_check "no gate or repeater line in $plan_file"
  }
  set plan_initial {}
  set plan_final {}
  set plan_outputs {}
  set plan_cuts {}
  set plan_moves {}
  set plan_nets {}
  foreach entry $plan_lines {
    lassign $entry where verb inst pin value
    if {$verb in {gate repeater}} {
      continue
    }
    if {$verb ne "cut" && ![dict exists $plan_spares $inst]} {
      fail_check "$where: $verb names $inst, which no gate or repeater line takes"
    }
    switch $verb {
      connect - keep {
        if {[dict exists $plan_initial $inst $pin]} {
          fail_check "$where: $inst/$pin has a connect or keep line already"
        }
        dict set plan_initial $inst $pin [list $verb $value]
        dict set plan_final $inst $pin [list [expr {$verb eq "keep" ? "tie" : "net"}] $value]
      }
      move {
        dict set plan_final $inst $pin [list net $value]
        lappend plan_moves [list $inst $pin $value $where]
      }
      output {
        if {[dict exists $plan_outputs $inst]} {
          fail_check "$where: $inst has a second output line"
        }
        dict set plan_outputs $inst [list $pin $value]
      }
      cut {
        lappend plan_cuts [list $inst $pin $value $where]
      }
    }
    if {$verb ne "keep"} {
      dict set plan_nets [plain $value] 1
    }
  }

  # Collect the spares that the plan takes
  # The change repairs antennas with spare diodes, so a diode on a net of the plan counts as used.
  foreach inst [dict keys $plan_spares] {
    dict set used_spares $inst plan
  }
  foreach inst $spare_cells {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [set net [[$inst findITerm A] getNet]] ne "NULL"
        && [dict exists $plan_nets [plain [$net getName]]]} {
      dict set used_spares [$inst getName] antenna
    }
  }
  puts "$check_name: metal-only revision, [dict size $list_gates] gates and [llength $list_cuts] cuts in $list_file,\
    [llength $plan_lines] lines taking [dict size $plan_spares] spares in $plan_file"
}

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

# Free share of a tile as the layout flow measures it: points on a 10 um grid over the whole tile, a point free
# when it lies in the core and outside every macro with its halo. An exact area gives another answer for a tile
# near a quarter, such as the compact's row of tiles across the top of its north channel (23.6% by area, 4 of 15
# sample rows free).
proc free_samples {boxes tile_box tile core_right core_top} {
  lassign $tile_box left bottom
  set step [ord::microns_to_dbu 10]
  set samples 0
  set free 0
  for {set x [expr {$left + $step / 2}]} {$x < $left + $tile} {incr x $step} {
    for {set y [expr {$bottom + $step / 2}]} {$y < $bottom + $tile} {incr y $step} {
      incr samples
      if {$x >= $core_right || $y >= $core_top} {
        continue
      }
      set inside 0
      foreach box $boxes {
        lassign $box box_left box_bottom box_right box_top
        if {$x >= $box_left && $x < $box_right && $y >= $box_bottom && $y < $box_top} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr free
      }
    }
  }
  return [list $free $samples]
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
    lassign [free_samples $keepouts [list $left $bottom] $tile [$core xMax] [$core yMax]] free samples
    if {4 * $free >= $samples} {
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
set group_ties {}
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
    dict set group_ties $group $polarity $net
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
    if {[dict exists $used_spares [$inst getName]]} {
      continue
    }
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
# Loads of a spare register's output that are not scan inputs, through the buffers and inverter pairs that repair
# puts on a long scan connection; a scan input reached through an odd number of inverters is a problem too
proc scan_path_problems {net start depth {inverted 0}} {
  set problems {}
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]] || $inverted} {
      lappend problems "port [$bterm getName][expr {$inverted ? ", inverted" : ""}]"
    }
  }
  foreach load [net_loads $net $start] {
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {$pin eq "SCD"} {
      if {$inverted} {
        lappend problems "[pin_name $load], inverted"
      }
      continue
    }
    set outputs [signal_pins $inst output]
    set inverter [is_inverter $inst]
    if {([is_buffer $inst] || $inverter) && [llength $outputs] == 1 && $depth < 16} {
      set next [[lindex $outputs 0] getNet]
      if {$next eq "NULL"} {
        lappend problems "[pin_name $load], a buffer that drives nothing"
      } else {
        lappend problems {*}[scan_path_problems $next [lindex $outputs 0] [expr {$depth + 1}] \
          [expr {$inverted ^ $inverter}]]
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
    if {$cell in {sg13g2_tiehi sg13g2_tielo} || [dict exists $used_spares [$inst getName]]} {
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
  # A used register takes the reset that the plan gives it
  set reset [[$flop findITerm RESET_B] getNet]
  if {[dict exists $used_spares [$flop getName]]} {
    continue
  }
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

# Layout registers by their RTL names, which synthesis and layout keep up to the '$'
proc layout_registers {} {
  set registers {}
  foreach inst $::cells {
    set name [plain [$inst getName]]
    if {![string match spare_* $name] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      dict lappend registers [lindex [split $name {$}] 0] $inst
    }
  }
  return $registers
}

proc is_list_net {name} {
  return [expr {[dict exists $::list_gates $name] || [dict exists $::plan_names $name]}]
}

# What the plan must give a pin that the list names: a tie, a net of its own, or a net of the start
# A register pin that the list cuts has left its net, so any net of the start will do there.
proc expected_pin {reference} {
  if {$reference in {low high}} {
    return [list tie $reference]
  }
  if {[dict exists $::list_gates $reference]} {
    return [list net $reference]
  }
  if {[dict exists $::list_decodes $reference]} {
    return [expr {[dict exists $::plan_names $reference] ? [list net $reference] : [list found ""]}]
  }
  if {[dict exists $::cut_pins $reference]} {
    return [list found ""]
  }
  set slash [string last / $reference]
  if {$slash >= 0} {
    set register [string range $reference 0 [expr {$slash - 1}]]
    set pin [string range $reference [expr {$slash + 1}] end]
    if {![dict exists $::registers_by_name $register] || [llength [dict get $::registers_by_name $register]] != 1} {
      return [list missing "register $register is not one register of the layout"]
    }
    set iterm [[lindex [dict get $::registers_by_name $register] 0] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return [list missing "$reference is on no net of the layout"]
    }
    return [list tree [plain [[$iterm getNet] getName]]]
  }
  set bterm [[ord::get_db_block] findBTerm $reference]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list missing "$reference names no net of the list, register pin or port"]
  }
  return [list net [plain [[$bterm getNet] getName]]]
}

# Net at the root of a net's buffer tree, through buffers and delay cells
# The plan may put a new input on another net of the tree that a register pin's net belongs to, to keep the fanout.
proc buffer_root {name} {
  set net [find_object net $name]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
}

# Problem of a plan line against the list's reference, or nothing
proc reference_problem {reference verb value} {
  lassign [expected_pin $reference] rule wanted
  set value [plain $value]
  switch $rule {
    tie {
      set problem [expr {$verb ne "keep" || $value ne $wanted ? "keep $wanted" : ""}]
    }
    net {
      set problem [expr {$verb ne "connect" || $value ne $wanted ? "connect $wanted" : ""}]
    }
    tree {
      set root [buffer_root $value]
      set same [expr {$value eq $wanted || ($root ne "" && $root eq [buffer_root $wanted])}]
      set problem [expr {$verb ne "connect" || !$same ? "connect $wanted or a net of its buffer tree" : ""}]
    }
    found {
      set problem [expr {$verb ne "connect" || [is_list_net $value] ? "connect to a net of the start" : ""}]
    }
    missing {
      return $wanted
    }
  }
  return [expr {$problem eq "" ? "" : "$reference is $verb $value in the plan, not $problem"}]
}

# Pins of a list gate against the connect and keep lines of its spare
proc pin_problems {inst pins swap} {
  set planned [expr {[dict exists $::plan_initial $inst] ? [dict get $::plan_initial $inst] : {}}]
  set problems {}
  set named {}
  dict for {pin reference} $pins {
    if {$swap && $pin in {A0 A1}} {
      set pin [expr {$pin eq "A0" ? "A1" : "A0"}]
    }
    lappend named $pin
    if {![dict exists $planned $pin]} {
      lappend problems "$pin=$reference has no connect or keep line"
      continue
    }
    set problem [reference_problem $reference {*}[dict get $planned $pin]]
    if {$problem ne ""} {
      lappend problems "$pin: $problem"
    }
  }
  dict for {pin entry} $planned {
    if {$pin ni $named} {
      lappend problems "the plan has [lindex $entry 0] $pin [lindex $entry 1], which the list does not name"
    }
  }
  return $problems
}

proc net_state {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "open" : "on net [$net getName]"}]
}

# Check the plan against the change list
if {$metal} {
  puts "$check_name: change list"
  set registers_by_name [layout_registers]
  set cut_pins {}
  foreach cut $list_cuts {
    dict set cut_pins [lindex $cut 0]/[lindex $cut 1] 1
  }

  # Check the plan's gate and repeater lines by name and kind
  set built_decodes 0
  set repeaters 0
  dict for {inst entry} $plan_spares {
    lassign $entry verb name kind group where
    if {$verb eq "gate"} {
      if {[dict exists $list_gates $name]} {
        set list_kind [lindex [dict get $list_gates $name] 0]
        if {$kind ne $list_kind} {
          fail list "$where: gate $name takes kind $kind ($inst), but the list asks for kind $list_kind"
        }
      } elseif {[dict exists $list_decodes $name]} {
        incr built_decodes
        if {$kind ni {nand2 nor2}} {
          fail list "$where: decode $name is joined with kind $kind ($inst), not with a nand2 or nor2"
        }
      } else {
        fail list "$where: gate $name ($inst) is neither a gate nor a decode of the change list"
      }
    } elseif {![regexp {^(.+)_r[0-9]+(_n)?$} $name -> wire inverted] || ![dict exists $list_wires $wire]} {
      fail list "$where: repeater $name ($inst) repeats no wire of the change list"
    } elseif {$kind ni {buf4 inv} || ($inverted ne "" && $kind ne "inv")} {
      fail list "$where: repeater $name takes kind $kind ($inst), not a buf4 or one of an inverter pair"
    } else {
      incr repeaters
    }
    if {![dict exists $plan_outputs $inst]} {
      fail list "$where: $inst has no output line"
    } elseif {[plain [lindex [dict get $plan_outputs $inst] 1]] ne $name} {
      fail list "$where: the output of $inst is [lindex [dict get $plan_outputs $inst] 1], not $name"
    }
  }

  # Check every gate of the list, once, pin by pin
  # A mux whose select is a decode that the plan takes in complement has its data inputs swapped.
  dict for {name entry} $list_gates {
    lassign $entry kind clock pins where
    if {$kind eq "flop"} {
      foreach pin {CLK SCD SCE} {
        if {[dict exists $pins $pin]} {
          fail list "$where: gate $name names $pin, but a spare register keeps its clock and scan"
        }
      }
    } elseif {$clock ne ""} {
      fail list "$where: gate $name of kind $kind takes no clock"
    }
    if {![dict exists $plan_names $name] || [lindex [dict get $plan_spares [dict get $plan_names $name]] 0] ne "gate"} {
      fail list "$where: gate $name ($kind) of the change list has no gate line in the plan"
      continue
    }
    set inst [dict get $plan_names $name]
    set orientations 0
    if {$kind eq "mux2" && [dict exists $pins S] && [dict exists $list_decodes [dict get $pins S]]} {
      set decode [dict get $pins S]
      set decode_kind [expr {[dict exists $plan_names $decode] ? [lindex [dict get $plan_spares [dict get $plan_names $decode]] 2] : ""}]
      set orientations [expr {$decode_kind eq "nand2" ? 1 : ($decode_kind eq "nor2" ? 0 : {0 1})}]
    }
    set first_problems {}
    foreach swap $orientations {
      set problems [pin_problems $inst $pins $swap]
      if {![llength $problems]} {
        if {$swap} {
          puts "  mux $name takes decode [dict get $pins S] in complement, so A0 and A1 change places"
        }
        break
      }
      if {![llength $first_problems]} {
        set first_problems $problems
      }
    }
    if {[llength $problems]} {
      foreach problem $first_problems {
        fail list "$where: gate $name ($inst): $problem"
      }
    }
  }

  # Check the decodes that the plan joins from two nets of the start
  dict for {name where} $list_decodes {
    if {![dict exists $plan_names $name]} {
      continue
    }
    set inst [dict get $plan_names $name]
    set planned [expr {[dict exists $plan_initial $inst] ? [dict get $plan_initial $inst] : {}}]
    if {[lsort [dict keys $planned]] ne {A B}} {
      fail list "$where: decode $name ($inst) has lines on [join [lsort [dict keys $planned]] {, }], not on A and B"
    }
    dict for {pin line} $planned {
      lassign $line verb net
      if {$verb ne "connect" || [is_list_net [plain $net]]} {
        fail list "$where: decode $name ($inst) has $verb $pin $net, not a connect to a net of the start"
      }
    }
  }

  # Check the cuts both ways
  set cuts_matched {}
  foreach cut $list_cuts {
    lassign $cut register pin net where
    set found {}
    foreach plan_cut $plan_cuts {
      lassign $plan_cut inst plan_pin
      if {[lindex [split [plain $inst] {$}] 0] eq $register && $plan_pin eq $pin} {
        lappend found $plan_cut
      }
    }
    if {[llength $found] != 1} {
      fail list "$where: cut $register/$pin has [llength $found] cut lines in the plan, not one"
      continue
    }
    lassign [lindex $found 0] inst plan_pin plan_net plan_where
    dict set cuts_matched $plan_where 1
    set problem [reference_problem $net connect $plan_net]
    if {$problem ne ""} {
      fail list "$plan_where: cut $register/$pin: $problem"
    }
  }
  foreach plan_cut $plan_cuts {
    lassign $plan_cut inst pin net where
    if {![dict exists $cuts_matched $where]} {
      fail list "$where: the plan cuts $inst/$pin, which the change list does not cut"
    }
  }

  # Check that each repeater continues its wire, and each move ends it at a gate of the list
  dict for {inst entry} $plan_spares {
    lassign $entry verb name kind group where
    if {$verb ne "repeater" || ![regexp {^(.+)_r[0-9]+(_n)?$} $name -> wire]} {
      continue
    }
    set planned [expr {[dict exists $plan_initial $inst] ? [dict get $plan_initial $inst] : {}}]
    if {[dict keys $planned] ne {A} || [lindex [dict get $planned A] 0] ne "connect"} {
      fail list "$where: repeater $name ($inst) has [llength $planned] input lines, not one connect on A"
      continue
    }
    set input [plain [lindex [dict get $planned A] 1]]
    if {$input ne $wire && !([regexp {^(.+)_r[0-9]+(_n)?$} $input -> input_wire] && $input_wire eq $wire
        && [dict exists $plan_names $input])} {
      fail list "$where: repeater $name ($inst) takes $input, not wire $wire or one of its repeaters"
    }
  }
  foreach move $plan_moves {
    lassign $move inst pin net where
    set wire [expr {[dict exists $plan_initial $inst $pin] ? [plain [lindex [dict get $plan_initial $inst $pin] 1]] : ""}]
    if {[lindex [dict get $plan_spares $inst] 0] ne "gate" || ![dict exists $list_wires $wire]} {
      fail list "$where: the plan moves $inst/$pin, which takes no wire of the list"
    } elseif {!([regexp {^(.+)_r[0-9]+$} [plain $net] -> base] && $base eq $wire && [dict exists $plan_names [plain $net]])} {
      fail list "$where: $inst/$pin moves to $net, not to a repeater of wire $wire"
    }
  }

  # Hold the spares taken to the list's budget, group by group and then in all groups it does not name
  set taken {}
  dict for {inst entry} $plan_spares {
    lassign $entry verb name kind group
    dict incr taken "$group $kind"
  }
  set beyond {}
  dict for {key count} $taken {
    lassign $key group kind
    set allowed [expr {[dict exists $list_budget $group $kind] ? [dict get $list_budget $group $kind] : 0}]
    if {$count > $allowed} {
      dict incr beyond $kind [expr {$count - $allowed}]
    }
  }
  dict for {kind count} $beyond {
    set allowed [expr {[dict exists $list_budget any $kind] ? [dict get $list_budget any $kind] : 0}]
    if {$count > $allowed} {
      fail list "the plan takes $count spare $kind beyond the groups that the budget names, which allows $allowed"
    }
  }
  puts "  [dict size $list_gates] gates, $built_decodes decodes joined by the plan, $repeaters repeaters on\
    [dict size $list_wires] wires and [llength $list_cuts] cuts of the list in the plan"
}

# Check the layout against the plan: every pin of each spare taken, its output net and the cut registers
if {$metal} {
  puts "$check_name: connections"
  set planned_at {}
  dict for {inst pins} $plan_final {
    dict for {pin entry} $pins {
      if {[lindex $entry 0] eq "net"} {
        dict set planned_at $inst/$pin [plain [lindex $entry 1]]
      }
    }
  }
  foreach cut $plan_cuts {
    lassign $cut inst pin net
    dict set planned_at [plain $inst]/$pin [plain $net]
  }
  set pins_checked 0
  dict for {inst_name entry} $plan_spares {
    lassign $entry verb name kind group where
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)$} $inst_name -> spare_group spare_kind]
        || ![dict exists $spares $spare_group $spare_kind] || ![dict exists $expected $spare_group]} {
      fail connections "$where: $verb $name takes $inst_name, which is no spare of the layout's groups"
      continue
    }
    if {[regsub {^inv[ab]$} $spare_kind inv] ne $kind || $spare_group ne $group} {
      fail connections "$where: $inst_name is kind $spare_kind in group $spare_group, not kind $kind in group $group"
      continue
    }
    set ties {}
    foreach {content_kind cell content_ties} [set [lindex [dict get $expected $group] 1]_contents] {
      if {$content_kind eq $spare_kind} {
        set ties $content_ties
      }
    }

    # Check the inputs on the plan's nets or on their ties
    set final [expr {[dict exists $plan_final $inst_name] ? [dict get $plan_final $inst_name] : {}}]
    set input_pins {}
    foreach iterm [signal_pins $inst input] {
      set pin [[$iterm getMTerm] getName]
      lappend input_pins $pin
      set net [$iterm getNet]
      if {[dict exists $final $pin]} {
        incr pins_checked
        lassign [dict get $final $pin] how value
        if {$kind eq "flop" && $pin in {CLK SCD SCE}} {
          fail connections "the plan puts [pin_name $iterm] on $value, but a spare register keeps its clock and scan"
        } elseif {$how eq "net" && ($net eq "NULL" || [plain [$net getName]] ne [plain $value])} {
          fail connections "[pin_name $iterm] is [net_state $iterm], not on net $value as the plan puts it"
        } elseif {$how eq "tie" && (![dict exists $ties $pin] || [dict get $ties $pin] ne $value)} {
          fail connections "the plan keeps [pin_name $iterm] $value, but the spare does not tie it $value"
        } elseif {$how eq "tie" && (![dict exists $group_ties $group $value] || [dict get $group_ties $group $value] ne $net)} {
          fail connections "[pin_name $iterm] is [net_state $iterm], not on the $value tie of $group as the plan keeps it"
        }
      } elseif {[dict exists $ties $pin]} {
        incr pins_checked
        set polarity [dict get $ties $pin]
        if {![dict exists $group_ties $group $polarity] || [dict get $group_ties $group $polarity] ne $net} {
          fail connections "[pin_name $iterm] is [net_state $iterm], not on the $polarity tie of $group,\
            and the plan does not name it"
        }
      }
    }
    dict for {pin line} $final {
      if {$pin ni $input_pins} {
        fail connections "the plan names $inst_name/$pin, which is no input of [[$inst getMaster] getName]"
      }
    }

    # Check the clock that the list asks of a register
    if {$kind eq "flop" && [dict exists $list_gates $name]} {
      set clock [lindex [dict get $list_gates $name] 1]
      set group_clock [expr {$group eq "pcfg" ? "clk_cfg" : "clk_core"}]
      if {$clock ne "" && $clock ne $group_clock} {
        fail connections "gate $name asks for clock $clock, but $inst_name runs on $group_clock"
      }
    }

    # Check the output net, its one driver, the plan's loads and a register's scan load
    set outputs [signal_pins $inst output]
    lassign [expr {[dict exists $plan_outputs $inst_name] ? [dict get $plan_outputs $inst_name] : {{} {}}}] \
      output_pin output_net
    if {[llength $outputs] != 1 || [[[lindex $outputs 0] getMTerm] getName] ne $output_pin} {
      fail connections "$where: the plan takes output '$output_pin' of $inst_name, which is not its output"
      continue
    }
    set iterm [lindex $outputs 0]
    set net [$iterm getNet]
    if {$net eq "NULL" || [plain [$net getName]] ne [plain $output_net]} {
      fail connections "[pin_name $iterm] is [net_state $iterm], not on net $output_net as the plan names it"
      continue
    }
    set drivers [lmap other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      pin_name $other
    }]
    if {[llength $drivers] != 1} {
      fail connections "net $output_net has [llength $drivers] drivers: [join $drivers {, }]"
    }
    set loads [net_loads $net $iterm]
    if {![llength $loads]} {
      fail connections "[pin_name $iterm] drives nothing on net $output_net"
    }
    set scan_loads 0
    foreach load $loads {
      set load_inst [$load getInst]
      set pin [[$load getMTerm] getName]
      set key [plain [$load_inst getName]]/$pin
      if {([dict exists $planned_at $key] && [dict get $planned_at $key] eq [plain $output_net])
          || ([dict exists $used_spares [$load_inst getName]] && [dict get $used_spares [$load_inst getName]] eq "antenna")} {
        continue
      }
      if {$kind eq "flop" && $pin eq "SCD"} {
        incr scan_loads
        continue
      }
      set load_outputs [signal_pins $load_inst output]
      if {$kind eq "flop" && [is_buffer $load_inst] && [llength $load_outputs] == 1
          && [[lindex $load_outputs 0] getNet] ne "NULL"} {
        set problems [scan_path_problems [[lindex $load_outputs 0] getNet] [lindex $load_outputs 0] 1]
        if {![llength $problems]} {
          incr scan_loads
          continue
        }
        fail connections "[pin_name $iterm] reaches [join $problems {, }] through [pin_name $load], not scan inputs only"
        continue
      }
      fail connections "net $output_net of $inst_name also reaches [pin_name $load], which the plan does not put on it"
    }
    foreach bterm [$net getBTerms] {
      if {$kind eq "flop" && [string match scan_out* [$bterm getName]]} {
        incr scan_loads
      } else {
        fail connections "net $output_net of $inst_name reaches port [$bterm getName]"
      }
    }
    if {$kind eq "flop" && !$scan_loads} {
      fail connections "[pin_name $iterm] on net $output_net no longer reaches the scan chain"
    }
  }

  # Check the register inputs that the plan cuts
  foreach cut $plan_cuts {
    lassign $cut inst_name pin net where
    set inst [find_object inst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL"} {
      fail connections "$where: the plan cuts $inst_name/$pin, which the layout does not hold"
      continue
    }
    incr pins_checked
    if {[$iterm getNet] eq "NULL" || [plain [[$iterm getNet] getName]] ne [plain $net]} {
      fail connections "[pin_name $iterm] is [net_state $iterm], not on net $net as the plan cuts it"
    }
  }
  puts "  [dict size $plan_spares] spares and [llength $plan_cuts] cut registers, $pins_checked pins as the plan leaves them"
}

# Find spares wired in without a line of the plan, and report the spares used
if {$metal} {
  puts "$check_name: used"
  dict for {group found} $spares {
    if {![dict exists $expected $group]} {
      continue
    }
    foreach {kind cell ties} [set [lindex [dict get $expected $group] 1]_contents] {
      if {![dict exists $found $kind] || $cell in {sg13g2_tiehi sg13g2_tielo}
          || [dict exists $used_spares [[dict get $found $kind] getName]]} {
        continue
      }
      set inst [dict get $found $kind]
      set reasons {}
      foreach {pin polarity} $ties {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && (![dict exists $group_ties $group $polarity]
            || [dict get $group_ties $group $polarity] ne [$iterm getNet])} {
          lappend reasons "$pin [net_state $iterm]"
        }
      }
      foreach iterm [signal_pins $inst [expr {$cell eq "sg13g2_antennanp" ? "input" : "output"}]] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
          continue
        }
        if {$cell eq "sg13g2_antennanp"} {
          lappend reasons "$pin [net_state $iterm]"
        } elseif {$kind eq "flop"} {
          set problems [scan_path_problems $net $iterm 0]
          if {[llength $problems]} {
            lappend reasons "$pin reaches [join $problems {, }]"
          }
        } elseif {[llength [net_loads $net $iterm]] || [llength [$net getBTerms]]} {
          lappend reasons "$pin drives net [$net getName]"
        }
      }
      if {[llength $reasons]} {
        fail used "[$inst getName] is wired into the design ([join $reasons {, }]),\
          but no gate or repeater line of the plan takes it"
      }
    }
  }

  # Compare with the record of spares used that the change left
  if {$used_file ne ""} {
    set listed {}
    foreach entry [statement_lines $used_file] {
      dict set listed [lindex $entry 1] 1
    }
    foreach name [dict keys $listed] {
      if {![dict exists $used_spares $name]} {
        fail used "[file tail $used_file] names $name, which no line of the plan takes and which is no spare diode\
          on a changed net"
      }
    }
    foreach name [dict keys $used_spares] {
      if {![dict exists $listed $name]} {
        fail used "$name is used, but [file tail $used_file] does not name it"
      }
    }
    puts "  [dict size $listed] spares named in $used_file"
  }

  # Report the spares used, by group and by kind
  set rows {}
  set used_kinds {}
  set used_groups {}
  dict for {name use} $used_spares {
    if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)$} $name -> group kind]} {
      continue
    }
    set inst [$block findInst $name]
    set pins [signal_pins $inst [expr {$use eq "antenna" ? "input" : "output"}]]
    set net [expr {[llength $pins] && [[lindex $pins 0] getNet] ne "NULL" ? [[[lindex $pins 0] getNet] getName] : "-"}]
    set role [expr {$use eq "antenna" ? "antenna diode" : [lindex [dict get $plan_spares $name] 0]}]
    lappend rows [list $group $kind $name $role $net]
    dict incr used_kinds $kind
    dict incr used_groups $group
  }
  puts [format "  %-6s %-6s %-20s %-13s %s" group kind instance use net]
  foreach row [lsort -index 0 [lsort -index 1 $rows]] {
    puts [format "  %-6s %-6s %-20s %-13s %s" {*}$row]
  }
  puts "  used by kind: [join [lmap kind [lsort [dict keys $used_kinds]] {list $kind [dict get $used_kinds $kind]}] {, }]"
  puts "  used by group: [join [lmap group [lsort [dict keys $used_groups]] {list $group [dict get $used_groups $group]}] {, }]"
  puts "  [dict size $used_spares] spares used in [dict size $used_groups] groups,\
    [expr {[llength $spare_cells] - [dict size $used_spares]}] left"
}

# Summary
if {[llength $failures]} {
  set sections [lsort -unique [lmap failure $failures {lindex $failure 0}]]
  set count [llength $failures]
  fail_check "$count [expr {$count == 1 ? "problem" : "problems"}] in [join $sections {, }]"
}
puts [format "%s: PASS, %d groups, %d cells, %.0f um2 (%.2f%% of the standard cells),\
  utilization %.2f%% with spares, %.2f%% without%s" $check_name [dict size $spares] [llength $spare_cells] \
  $spare_area $share $with_spares $without_spares \
  [expr {$metal ? ", [dict size $used_spares] used by the metal-only change" : ""}]]
