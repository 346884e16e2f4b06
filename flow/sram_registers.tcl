# Registers at the SRAM pins

# Find the register pins behind each SRAM's read data and ahead of its read
# address and enables, and the buffers on the way
proc registers_on {iterm direction} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach other [$net getITerms] {
    if {$other eq $iterm || [$other getIoType] ne $direction} {
      continue
    }
    set inst [$other getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $other
    } elseif {[llength [[$inst getMaster] getMTerms]] <= 4} {
      lappend ::path_buffers [$inst getName]
      foreach pin [$inst getITerms] {
        if {[$pin getIoType] ne $direction && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
          lappend found {*}[registers_on $pin $direction]
        }
      }
    }
  }
  return $found
}

# Nearest free place for a cell of this width in a row, left or right of x
proc free_spot {spans x width} {
  set right $x
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left end
    if {$right < $end && $left < $right + $width} {
      set right $end
    }
  }
  set left $x
  foreach span [lsort -integer -decreasing -index 1 $spans] {
    lassign $span start end
    if {$left < $end && $start < $left + $width} {
      set left [expr {$start - $width}]
    }
  }
  return [expr {$x - $left < $right - $x ? $left : $right}]
}

# Pack registers into the four rows next to a macro's pin edge, each as near
# its pin as the registers placed before it allow, turned so that the pin
# faces its SRAM pin. They are held while the detailed placer works around
# them, since its mirroring would turn them back.
proc place_at_pins {macro registers} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set halo [ord::microns_to_dbu [lindex $::env(MACRO_HALO) 1]]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set rows_below [expr {([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height}]
    set step $row_height
  } else {
    set rows_below [expr {([$box yMin] - $halo - [$core yMin]) / $row_height - 1}]
    set step [expr {-$row_height}]
  }
  set first [expr {[$core yMin] + $rows_below * $row_height}]
  set orients {}
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  foreach item [lsort -integer -index 1 $registers] {
    lassign $item register_pin pin_x pin_y
    set register [$register_pin getInst]
    set width [[$register getMaster] getWidth]
    set shape [[$register_pin getMTerm] getBBox]
    set offset [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set best {}
    for {set row 0} {$row < 4} {incr row} {
      set y [expr {$first + $row * $step}]
      set spans [expr {[dict exists $::taken_spans $y] ? [dict get $::taken_spans $y] : {}}]
      set row_orient [dict get $orients $y]
      set flipped [dict get {R0 MY MX R180} $row_orient]
      foreach orient [list $row_orient $flipped] pin_offset [list $offset [expr {$width - $offset}]] {
        set want [expr {[$core xMin] + round(($pin_x - $pin_offset - [$core xMin]) / double($site_width)) * $site_width}]
        set want [expr {min(max($want, [$core xMin]), [$core xMax] - $width)}]
        set x [free_spot $spans $want $width]
        if {$x < [$core xMin] || $x + $width > [$core xMax]} {
          continue
        }
        set distance [expr {hypot($x + $pin_offset - $pin_x, $y + $row_height / 2.0 - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $x $y $orient]
        }
      }
    }
    lassign $best distance row x y orient
    dict lappend ::taken_spans $y [list $x [expr {$x + $width}]]
    $register setOrient $orient
    $register setLocation $x $y
    $register setPlacementStatus FIRM
  }
}

set block [ord::get_db_block]
set moved 0
set ::taken_spans {}
set ::path_buffers {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  set registers {}
  set seen {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match B_DOUT* $pin]} {
      set found [registers_on $iterm INPUT]
    } elseif {[string match B_ADDR* $pin] || $pin in {B_MEN B_REN}} {
      set found [registers_on $iterm OUTPUT]
    } else {
      continue
    }
    lassign [$iterm getAvgXY] -> pin_x pin_y
    foreach register_pin $found {
      set register [$register_pin getInst]
      if {[dict exists $seen $register]} {
        continue
      }
      dict set seen $register 1
      lappend registers [list $register_pin $pin_x $pin_y]
    }
  }
  place_at_pins $macro $registers
  incr moved [llength $registers]
}
puts "Placed $moved registers at their SRAM pins"

# Drop the buffers that repair put on these nets while the registers were
# far away; the nets are now a few microns long
if {[llength $::path_buffers]} {
  remove_buffers {*}[lsort -unique $::path_buffers]
}
