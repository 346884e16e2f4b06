# Floorplan targets

# Read the flow's settings
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set sram_name RM_IHPSG13_2P_256x16_c2_bm_bist
if {[info exists ::env(SRAM_NAME)] && $::env(SRAM_NAME) ne ""} {
  set sram_name $::env(SRAM_NAME)
}
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_name.lef
read_def $::env(LAYOUT_DEF)
puts "Checking $::env(LAYOUT_DEF) against $::env(FLOW_CONFIG)"

set block [ord::get_db_block]
set failures 0

proc report {name faults summary} {
  upvar failures failures
  if {[llength $faults]} {
    puts "FAIL $name: [llength $faults] faults"
    foreach fault [lrange $faults 0 9] {
      puts "     $fault"
    }
    incr failures
  } else {
    puts "PASS $name: $summary"
  }
}

proc um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization: standard cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set target [expr {100.0 * [dict get $settings UTILIZATION]}]
set tolerance 3.0
set faults {}
if {abs($utilization - $target) > $tolerance} {
  lappend faults [format "utilization %.1f%% is more than %.0f points from %.0f%%" $utilization $tolerance $target]
}
report utilization $faults [format "%.1f%% of %s x %s um (target %.0f%%)" $utilization [um [$core dx]] [um [$core dy]] $target]

# Keep-outs: no row and no cell within a halo of a macro
lassign [dict get $settings MACRO_HALO] halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set faults {}
proc in_halo {box macro_box halo_x halo_y} {
  return [expr {[$box xMin] < [$macro_box xMax] + $halo_x && [$macro_box xMin] - $halo_x < [$box xMax] &&
                [$box yMin] < [$macro_box yMax] + $halo_y && [$macro_box yMin] - $halo_y < [$box yMax]}]
}
foreach macro $macros {
  set box [$macro getBBox]
  foreach row [$block getRows] {
    if {[in_halo [$row getBBox] $box $halo_x $halo_y]} {
      lappend faults "row [$row getName] lies within the halo of [$macro getName]"
    }
  }
  foreach cell $cells {
    if {[$cell isPlaced] && [in_halo [$cell getBBox] $box $halo_x $halo_y]} {
      lappend faults "[$cell getName] lies within the halo of [$macro getName]"
    }
  }
}
if {[llength $macros] == 0} {
  lappend faults "no macro found"
}
report keep-outs $faults "no row or cell within [um $halo_x] um beside or [um $halo_y] um above or below [llength $macros] macros"

# Pin sides: west cell_ and hist_, east res_, north the rest, south none; Metal2 to Metal5
set die [$block getDieArea]
set faults {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob $name {
    cell_* - hist_* { set side west }
    res_* { set side east }
    default { set side north }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend faults "$name has no pin"
  }
  foreach pin $pins {
    set box [$pin getBBox]
    if {[$box yMin] <= [$die yMin]} {
      set found south
    } elseif {[$box xMin] <= [$die xMin]} {
      set found west
    } elseif {[$box xMax] >= [$die xMax]} {
      set found east
    } elseif {[$box yMax] >= [$die yMax]} {
      set found north
    } else {
      set found inside
    }
    if {$found ne $side} {
      lappend faults "$name is on the $found edge, not $side"
    }
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend faults "$name is on $layer"
      }
    }
  }
  incr count
}
report "pin sides" $faults "$count ports on their edges, none south, all on Metal2 to Metal5"

# Macro orientation: each pin edge faces a channel of at least 100 um
set least_channel [ord::microns_to_dbu 100]
set faults {}
foreach macro $macros {
  set box [$macro getBBox]
  set x 0.0
  set y 0.0
  set pin_count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0 - [$box xMin]}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0 - [$box yMin]}]
    incr pin_count
  }
  set x [expr {$x / $pin_count / [$box getDX]}]
  set y [expr {$y / $pin_count / [$box getDY]}]
  set edges [list south $y north [expr {1 - $y}] west $x east [expr {1 - $x}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]

  # Measure from the pin edge to the next macro or the core edge
  switch $edge {
    south { set channel [expr {[$box yMin] - [$core yMin]}] }
    north { set channel [expr {[$core yMax] - [$box yMax]}] }
    west  { set channel [expr {[$box xMin] - [$core xMin]}] }
    east  { set channel [expr {[$core xMax] - [$box xMax]}] }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set across_x [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
    set across_y [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
    switch $edge {
      south { if {$across_x && [$other_box yMax] <= [$box yMin]} { set channel [expr {min($channel, [$box yMin] - [$other_box yMax])}] } }
      north { if {$across_x && [$other_box yMin] >= [$box yMax]} { set channel [expr {min($channel, [$other_box yMin] - [$box yMax])}] } }
      west  { if {$across_y && [$other_box xMax] <= [$box xMin]} { set channel [expr {min($channel, [$box xMin] - [$other_box xMax])}] } }
      east  { if {$across_y && [$other_box xMin] >= [$box xMax]} { set channel [expr {min($channel, [$other_box xMin] - [$box xMax])}] } }
    }
  }
  if {$channel < $least_channel} {
    lappend faults "[$macro getName] ([$macro getOrient]) faces $edge onto [um $channel] um"
  }
  lappend channels $channel
}
if {[llength $macros] == 0} {
  lappend faults "no macro found"
  set channels 0
}
report "macro orientation" $faults "every pin edge faces a channel of [um [tcl::mathfunc::min {*}$channels]] um or more"

# Registers at the SRAM pins: read data and read address within 30 um
proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] getType] ne "BLOCK"}]
}
proc registers_on {iterm direction} {
  set net [$iterm getNet]
  set found {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm || [$other getIoType] ne $direction} {
      continue
    }
    set inst [$other getInst]
    if {[is_register $inst]} {
      lappend found $other
    } elseif {[llength [[$inst getMaster] getMTerms]] <= 4 && [[$inst getMaster] getType] ne "BLOCK"} {
      foreach pin [$inst getITerms] {
        if {[$pin getIoType] ne $direction && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
          lappend found {*}[registers_on $pin $direction]
        }
      }
    }
  }
  return $found
}
set reach [ord::microns_to_dbu 30]
set faults {}
set count 0
set farthest 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match B_DOUT* $pin]} {
      set registers [registers_on $iterm INPUT]
    } elseif {[string match B_ADDR* $pin] || $pin in {B_MEN B_REN}} {
      set registers [registers_on $iterm OUTPUT]
    } else {
      continue
    }
    if {[llength $registers] == 0} {
      lappend faults "[$macro getName]/$pin has no register"
    }
    lassign [$iterm getAvgXY] -> pin_x pin_y
    foreach register $registers {
      lassign [$register getAvgXY] -> x y
      set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $reach} {
        lappend faults "[[$register getInst] getName] is [um $distance] um from [$macro getName]/$pin"
      }
      incr count
    }
  }
}
report "SRAM registers" $faults "$count registers within [um $farthest] um of their SRAM pins"

# Routing layers: signals up to Metal5, supply on Metal5 and TopMetal1, nothing on TopMetal2
set faults {}
if {[dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
  lappend faults "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not Metal5"
}
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      dict set supply_layers $layer 1
      if {$layer eq "TopMetal2"} {
        lappend faults "[$net getName] has a shape on TopMetal2"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [lsort -unique [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }]] {
      if {$layer in {TopMetal1 TopMetal2}} {
        lappend faults "signal net [$net getName] is routed on $layer"
      }
    }
  }
}
foreach layer {Metal5 TopMetal1} {
  if {![dict exists $supply_layers $layer]} {
    lappend faults "no supply strap on $layer"
  }
}
report "routing layers" $faults "signals up to [dict get $settings MAX_ROUTING_LAYER], supply on [lsort [dict keys $supply_layers]]"

if {$failures} {
  puts "Floorplan check: $failures of 6 checks failed"
  exit 1
}
puts "Floorplan check: all 6 checks passed"
