# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set port_buffer [$db findMaster sg13g2_buf_2]

# Follow a clock pin back through clock gates and buffers to its clock port
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flops of each clock domain
set domains {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock [clock_port_of [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}
set flop_total 0
dict for {clock flops} $domains {
  incr flop_total [llength $flops]
  puts "Scan flops on $clock: [llength $flops]"
}

# Share the chains between the domains by their flop counts, so that no
# chain crosses from one clock to the other and none needs a lock-up latch
set shares {}
set assigned 0
foreach clock [lrange [lsort [dict keys $domains]] 0 end-1] {
  set share [expr {max(1, round($chain_count * [llength [dict get $domains $clock]] / double($flop_total)))}]
  dict set shares $clock $share
  incr assigned $share
}
dict set shares [lindex [lsort [dict keys $domains]] end] [expr {$chain_count - $assigned}]

# Order one group of flops along a serpentine, row of strips by row of strips
# from the north, alternating direction, each strip as tall as two flop
# spacings at the group's density
proc serpentine {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set top [tcl::mathfunc::max {*}$ys]
  set strip [expr {max(1, int(2 * sqrt(double($width) * $height / [llength $flops])))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {($top - $y) / $strip}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Cut each domain into upright slabs of equal flop count, west to east, and
# order every slab as one chain
set chains {}
dict for {clock flops} $domains {
  set share [dict get $shares $clock]
  set by_x [lsort -integer -index 1 $flops]
  set count [llength $by_x]
  for {set slab 0} {$slab < $share} {incr slab} {
    set first [expr {$slab * $count / $share}]
    set last [expr {($slab + 1) * $count / $share - 1}]
    lappend chains [list $clock [serpentine [lrange $by_x $first $last]]]
  }
}

# Keep a synchronizer's first stage off the end of a chain, because the
# scan output would then fan out from a stage that may be metastable
proc first_stage {inst} {
  regexp {\.first_stage(\$|$)} [$inst getName]
}
set chains [lmap chain $chains {
  lassign $chain clock order
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [first_stage [lindex $order $end]]} {
    incr end -1
  }
  list $clock [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]
}]

# Add a buffer inside the core next to a port's pin
proc port_buffer {master name port input_net output_net} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Stitch each chain: scan_in[i] through a port buffer to the first flop,
# each flop's output to the next flop's scan input, and the last output
# through a port buffer to scan_out[i], whose tie cell is removed
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain order instance clock"
set index 0
foreach chain $chains {
  lassign $chain clock order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set previous [odb::dbNet_create $block scan_chain_${index}_in]
  port_buffer $port_buffer scan_in_buffer_$index $scan_in [$scan_in getNet] $previous
  set position 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_chain_${index}_$position]
    }
    set previous [$output getNet]
    puts $listing "$index $position [string map {\\ {}} [$inst getName]] $clock"
    incr position
  }

  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  port_buffer $port_buffer scan_out_buffer_$index $scan_out $previous $out_net

  puts [format "Scan chain %d: %4d flops on %s, first %s, last %s" $index [llength $order] $clock \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
close $listing
global_connect

# Fail on a flop whose scan input still loops back to its own output
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq [[$inst findITerm Q] getNet]} {
    error "scan flop [$inst getName] is not on a chain"
  }
}
puts "Scan stitching: $flop_total flops on $chain_count chains"
