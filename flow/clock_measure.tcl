# Clock arrival measurement

# Return the arrival of a clock's rising edge at a pin, halfway between
# early and late, or an empty string where the edge does not arrive. On an
# inverted net the edge arrives as a fall.
proc clock_arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  set number {([-0-9.]+|---)}
  if {![regexp "\\($clock \\^\\) r $number:$number f $number:$number" $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  if {$rise_early ne "---"} {
    return [expr {($rise_early + $rise_late) / 2.0}]
  }
  if {$fall_early ne "---"} {
    return [expr {($fall_early + $fall_late) / 2.0}]
  }
  return ""
}

# List the clock pins of a clock's rising-edge registers, leaving out
# macros and clock gates, which the port budgets do not count
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {$cell ne $::env(SRAM_NAME) && ![string match *lgcp* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Return the SRAM clock pins
proc sram_clock_pins {} {
  get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)"] -filter "name == A_CLK || name == B_CLK"
}

# Return {mean min max count} of the register arrivals of a clock at a corner
proc register_arrivals {clock corner} {
  set times {}
  foreach pin [register_clock_pins $clock] {
    set time [clock_arrival $pin $clock $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "no register of $clock has an arrival at $corner"
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}

# Print insertion delay, skew, SRAM offset and clock slews at each corner
proc report_clock_arrivals {corners} {
  foreach corner $corners {
    set all_times {}
    set means {}
    foreach clock {clk_core clk_cfg} {
      lassign [register_arrivals $clock $corner] mean low high count
      dict set means $clock $mean
      lappend all_times $low $high
      puts [format "Clock %-8s %-4s: %4d registers, arrival mean %.3f, %.3f to %.3f, skew %.3f ns" \
        $clock $corner $count $mean $low $high [expr {$high - $low}]]
    }
    set sram_times {}
    foreach pin [sram_clock_pins] {
      set time [clock_arrival $pin clk_core $corner]
      if {$time eq ""} {
        error "[get_full_name $pin] has no clk_core arrival"
      }
      lappend sram_times $time
    }
    set core_mean [dict get $means clk_core]
    set register_low [tcl::mathfunc::min {*}$all_times]
    set register_high [tcl::mathfunc::max {*}$all_times]
    set low [tcl::mathfunc::min $register_low {*}$sram_times]
    set high [tcl::mathfunc::max $register_high {*}$sram_times]
    puts [format "Clocks %-4s: mean difference clk_cfg - clk_core %.3f ns" $corner \
      [expr {[dict get $means clk_cfg] - $core_mean}]]
    puts [format "Clocks %-4s: register skew %.3f ns, with SRAM clock pins %.3f ns, insertion delay at most %.3f ns" \
      $corner [expr {$register_high - $register_low}] [expr {$high - $low}] $high]
    puts [format "SRAM clock %-4s: %d pins, early by %.3f to %.3f ns against the clk_core register mean" \
      $corner [llength $sram_times] [expr {$core_mean - [tcl::mathfunc::max {*}$sram_times]}] \
      [expr {$core_mean - [tcl::mathfunc::min {*}$sram_times]}]]
  }
  set slews [lmap pin [sram_clock_pins] {get_property $pin slew_max}]
  puts [format "SRAM clock pins: slew at most %.3f ns" [tcl::mathfunc::max {*}$slews]]
}
