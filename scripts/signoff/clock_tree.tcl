# Clock tree targets

set check_name clock_tree
source [file join [file dirname [info script]] layout.tcl]

set mode [require_variable MODE]
set corner [require_variable CORNER]
set check_name "clock_tree $mode $corner"
if {$mode ni {func shift}} {
  fail_check "unknown mode $mode"
}
set insertion_limit [require_variable INSERTION_LIMIT_NS]
set skew_limit [require_variable SKEW_LIMIT_NS]
set sram_slew_limit [require_variable SRAM_SLEW_LIMIT_NS]
set sram_advance [require_variable SRAM_ADVANCE_NS]
set sram_advance_tolerance [require_variable SRAM_ADVANCE_TOLERANCE_NS]

# Read the corner's timing views
set views [dict create \
  slow [list sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_sram/lib/${sram_name}_slow_1p08V_125C.lib] \
  fast [list sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_sram/lib/${sram_name}_fast_1p32V_m55C.lib]]
if {![dict exists $views $corner]} {
  fail_check "unknown corner $corner"
}
foreach view [dict get $views $corner] {
  require_file $kit/$view "Liberty"
  read_liberty $kit/$view
}

# Annotate the wires
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  require_file $::env(LAYOUT_SPEF) "SPEF"
  puts "$check_name: parasitics from $::env(LAYOUT_SPEF)"
  read_spef $::env(LAYOUT_SPEF)
} else {
  set rules $platform/rcx_patterns.rules
  require_file $rules "extraction rules"
  puts "$check_name: no SPEF given, extracting the routed wires with $rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  # Pass the extraction to the timer through a SPEF, as the flow's final report does
  set extracted [require_variable EXTRACTED_SPEF]
  write_spef $extracted
  read_spef $extracted
}

# Read the constraints as a built tree sees them
# Note the clock-path transition limit as the SDC sets it, since OpenSTA keeps it out of reach of Tcl.
set clock_path_limit ""
proc note_clock_path_limit {command operation} {
  set words [lrange $command 1 end]
  if {[lsearch -exact $words -clock_path] >= 0} {
    foreach word $words {
      if {[string is double -strict $word]} {
        set ::clock_path_limit $word
      }
    }
  }
}
trace add execution set_max_transition enter note_clock_path_limit
set constraint_mode $mode
set constraint_grade [require_variable CONSTRAINT_GRADE]
puts "$check_name: constraints with constraint_grade $constraint_grade"
set ::clock_tree_built 1
if {[catch {source $project/constraints/scan_integrator.sdc} message]} {
  fail_check "SDC not read: $message"
}
trace remove execution set_max_transition enter note_clock_path_limit
if {$clock_path_limit eq ""} {
  fail_check "the SDC sets no set_max_transition -clock_path"
}
puts "$check_name: clock-path transition limit $clock_path_limit ns from the SDC"

# Walk each tree from its port to the clock pins of registers and macros
set tree_pins {}
set tree_nets {}
set tree_drivers {}
set sinks {}
foreach clock {clk_core clk_cfg} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail_check "no net on port $clock"
  }
  dict set tree_drivers $clock $clock
  set nets [list [get_nets [[$port getNet] getName]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set tree_nets [get_full_name $net] $clock
    foreach pin [get_pins -of_objects $net] {
      if {[dict exists $tree_pins [get_full_name $pin]]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      set lib_name [get_property $lib_cell name]
      if {[[[sta::sta_to_db_inst $cell] getMaster] getType] eq "BLOCK"} {
        set kind "macro clock pins"
      } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set kind "buffers and inverters"
      } elseif {[string match *lgcp* $lib_name]} {
        set kind "clock gates"
      } elseif {[string match *mux* $lib_name]} {
        set kind "muxes"
      } elseif {[get_property $pin is_register_clock]} {
        set kind "register clock pins"
      } else {
        set kind "other cells"
      }
      dict set tree_pins [get_full_name $pin] [list $pin $kind $clock]
      if {[get_property $pin direction] ne "input"} {
        dict set tree_drivers [get_full_name $pin] $clock
        continue
      }
      set clock_outputs {}
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend clock_outputs $output
        }
      }
      if {[llength $clock_outputs]} {
        foreach output $clock_outputs {
          set next_net [get_nets -quiet -of_objects $output]
          if {$next_net ne ""} {
            lappend nets $next_net
          }
        }
      } elseif {$kind in {"macro clock pins" "register clock pins"}} {
        dict lappend sinks $clock [list $pin $kind]
      } else {
        fail_check "$clock reaches [get_full_name $pin] ($lib_name), which passes no clock on"
      }
    }
  }
  if {![dict exists $sinks $clock]} {
    fail_check "$clock reaches no register or macro"
  }
}

# Check that the wires of every tree net are annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated_nets]} {
  fail_check "parasitic annotation report not understood: [lindex $annotation 0]"
}
set unannotated 0
foreach line [lrange $annotation 1 end] {
  if {[dict exists $tree_drivers [string map {\\ ""} [string trim $line]]]} {
    incr unannotated
  }
}
puts "$check_name: $unannotated_nets nets of the design without parasitics, $unannotated of them in the clock trees"
foreach clock {clk_core clk_cfg} {
  set net_count [llength [lsearch -all -exact [dict values $tree_nets] $clock]]
  puts "$check_name: $clock tree has $net_count nets and [llength [dict get $sinks $clock]] sinks"
}

# Arrival of the rising edge at each sink
# The arrival is taken midway between the early and the late one, so that the SDC's derates cancel.
set failures {}
set arrivals {}
foreach clock {clk_core clk_cfg} {
  foreach sink [dict get $sinks $clock] {
    lassign $sink pin kind
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail_check "no clock arrival at [get_full_name $pin]"
    }
    dict lappend arrivals $clock [list [expr {($early + $late) / 2.0}] [get_full_name $pin] $kind]
  }
}

proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  return [list $first $last [expr {$sum / [llength $entries]}]]
}

# Split each clock's sinks into registers and SRAM clock pins
set registers {}
set srams {}
foreach clock {clk_core clk_cfg} {
  dict set registers $clock {}
  dict set srams $clock {}
  foreach entry [dict get $arrivals $clock] {
    if {[lindex $entry 2] eq "macro clock pins"} {
      dict lappend srams $clock $entry
    } else {
      dict lappend registers $clock $entry
    }
  }
  if {![llength [dict get $registers $clock]]} {
    fail_check "$clock reaches no register"
  }
}
if {![llength [dict get $srams clk_core]]} {
  fail_check "clk_core reaches no SRAM clock pin"
}

# Print the arrival spread of each group of sinks
# Skew is judged on the registers alone, because the SRAM clock pins are placed early on purpose. Insertion delay
# is judged over every sink.
puts ""
puts "Rising-edge clock arrival at the sinks in ns, midway between early and late"
puts [format "%-22s %6s %9s %9s %9s %9s" group sinks earliest latest mean spread]
set groups [list \
  "clk_core registers" [dict get $registers clk_core] \
  "clk_core SRAM pins" [dict get $srams clk_core] \
  "clk_core all sinks" [dict get $arrivals clk_core] \
  "clk_cfg registers" [dict get $registers clk_cfg] \
  "both clocks registers" [concat [dict get $registers clk_core] [dict get $registers clk_cfg]]]
set summary {}
foreach {group entries} $groups {
  lassign [spread $entries] first last mean
  set width [expr {[lindex $last 0] - [lindex $first 0]}]
  dict set summary $group [list [lindex $first 0] [lindex $last 0] $mean $width]
  puts [format "%-22s %6d %9.3f %9.3f %9.3f %9.3f" $group [llength $entries] [lindex $first 0] [lindex $last 0] \
    $mean $width]
  puts "    latest   [lindex $last 1] ([lindex $last 2])"
  puts "    earliest [lindex $first 1] ([lindex $first 2])"
}

# Judge the register skew and the insertion delay
puts ""
foreach {clock group} {clk_core "clk_core registers" clk_cfg "clk_cfg registers" "both clocks" "both clocks registers"} {
  set skew [lindex [dict get $summary $group] 3]
  puts [format "%s register skew: %.3f ns, limit %.3f" $clock $skew $skew_limit]
  if {$skew > $skew_limit} {
    lappend failures [format "%s register skew %.3f ns over %.3f" $clock $skew $skew_limit]
  }
}
foreach clock {clk_core clk_cfg} {
  set latest [lindex [lindex [spread [dict get $arrivals $clock]] 1] 0]
  puts [format "%s insertion delay: %.3f ns over %d sinks, limit %.3f" $clock $latest \
    [llength [dict get $arrivals $clock]] $insertion_limit]
  if {$latest > $insertion_limit} {
    lappend failures [format "%s insertion delay %.3f ns over %.3f" $clock $latest $insertion_limit]
  }
}

# Advance of the SRAM clock pins on the registers of their clock
set register_mean [lindex [dict get $summary "clk_core registers"] 2]
lassign [dict get $summary "clk_core SRAM pins"] sram_earliest sram_latest sram_mean sram_spread
puts [format "SRAM clock advance: %.3f ns (%d clk_core registers at %.3f ns mean, %d SRAM clock pins at %.3f ns mean)" \
  [expr {$register_mean - $sram_mean}] [llength [dict get $registers clk_core]] $register_mean \
  [llength [dict get $srams clk_core]] $sram_mean]
puts [format "SRAM clock pins: spread %.3f ns, from %.3f to %.3f ns" $sram_spread $sram_earliest $sram_latest]

# The plan sets the advance at the slow corner (Scan integrator specification, SRAM timing)
if {$corner eq "slow"} {
  set advance [expr {$register_mean - $sram_mean}]
  puts [format "SRAM clock advance planned: %.3f ns within %.3f at the slow corner" $sram_advance \
    $sram_advance_tolerance]
  if {abs($advance - $sram_advance) > $sram_advance_tolerance} {
    lappend failures [format "SRAM clock advance %.3f ns, not within %.3f of %.3f" $advance $sram_advance_tolerance \
      $sram_advance]
  }
}

# Slew at every pin of both trees
set worst {}
set over {}
dict for {name entry} $tree_pins {
  lassign $entry pin kind clock
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail_check "no slew at $name"
  }
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
  if {$slew > $clock_path_limit} {
    lappend over [list $slew $name $clock_path_limit]
  } elseif {$kind eq "macro clock pins" && $corner eq "slow" && $slew > $sram_slew_limit} {
    lappend over [list $slew $name $sram_slew_limit]
  }
}
puts ""
puts [format "%-24s %6s %9s  %s" "tree pins" count "worst ns" pin]
foreach kind {"buffers and inverters" "clock gates" "muxes" "register clock pins" "macro clock pins"} {
  set count 0
  dict for {name entry} $tree_pins {
    if {[lindex $entry 1] eq $kind} {
      incr count
    }
  }
  if {$count} {
    lassign [dict get $worst $kind] slew name
    puts [format "%-24s %6d %9.3f  %s" $kind $count $slew $name]
  } else {
    puts [format "%-24s %6d" $kind 0]
  }
}
puts [format "Limits: %.3f ns on every tree pin, %.3f ns on the SRAM clock pins at the slow corner" \
  $clock_path_limit $sram_slew_limit]
if {$unannotated} {
  lappend failures "$unannotated clock tree nets have no parasitics"
}
if {[llength $over]} {
  lappend failures "[llength $over] clock tree pins over their slew limit"
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "    %.3f ns over %.3f: %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
  }
}

# Verdict
puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "    $failure"
  }
  puts "$check_name: FAIL, [llength $failures] targets missed"
  exit 1
}
puts "$check_name: PASS"
