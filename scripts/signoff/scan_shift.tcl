# Scan shift simulation

proc fail_check {message} {
  puts "scan_shift: FAIL, $message"
  exit 1
}

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    fail_check "$what not found: '$path'"
  }
}

# Run one tool into a log, and fail with the log's end if it fails
proc run_step {what log args} {
  puts "scan_shift: $what"
  set status 0
  if {[catch {exec -ignorestderr {*}$args >& $log} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : $message}]
  }
  if {$status ne "0"} {
    set lines [split [string trim [exec tail -n 20 $log]] \n]
    puts [join $lines \n]
    fail_check "$what failed ($status), see $log"
  }
}

if {[llength $argv] != 3} {
  fail_check "usage: scan_shift.tcl NETLIST CHAIN_LIST WORK_DIR"
}
lassign $argv netlist chain_list work
set here [file dirname [file normalize [info script]]]
require_file $netlist "netlist"
require_file $chain_list "chain list"
if {![info exists env(PDK_ROOT)]} {
  fail_check "PDK_ROOT is not set"
}
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_name RM_IHPSG13_2P_256x16_c2_bm_bist
if {[info exists env(SRAM_NAME)] && $env(SRAM_NAME) ne ""} {
  set sram_name $env(SRAM_NAME)
}
set sram_library $kit/sg13g2_sram/lib/${sram_name}_typ_1p20V_25C.lib
require_file $cell_library "cell Liberty"
require_file $sram_library "SRAM Liberty"
foreach tool {yosys verilator} {
  if {[auto_execok $tool] eq ""} {
    fail_check "$tool not found"
  }
}
file mkdir $work

# Read the chain list: chain, position, instance, clock
set chains {}
set listed {}
set source [open $chain_list]
set line_number 0
while {[gets $source line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4 || ![string is integer -strict [lindex $line 0]] ||
      ![string is integer -strict [lindex $line 1]]} {
    fail_check "line $line_number of $chain_list not understood: $line"
  }
  lassign $line chain position instance clock
  if {[dict exists $listed $instance]} {
    fail_check "$instance is listed twice"
  }
  dict set listed $instance $chain
  dict lappend chains $chain [list $position $instance $clock]
}
close $source

# Read the scan flops and scan ports of the netlist
puts "scan_shift: reading $netlist"
set source [open $netlist]
set text [read $source]
close $source
if {![regexp -line {^\s*module\s+scan_integrator\s*\(} $text]} {
  fail_check "no module scan_integrator in $netlist"
}
if {![regexp -line {^\s*input\s+\[(\d+):0\]\s+scan_in\s*;} $text -> top_bit]} {
  fail_check "no scan_in bus in $netlist"
}
set chain_count [expr {$top_bit + 1}]
set flops {}
foreach {-> master name} [regexp -all -line -inline {^\s*(sg13g2_sdf\w+)\s+\\?(\S+)\s*\(} $text] {
  dict set flops $name $master
}
unset text
puts "scan_shift: $chain_count scan ports, [dict size $flops] scan flops in the netlist, [dict size $listed] listed"

# Hold the list to the netlist
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail_check "chain $chain is missing from $chain_list"
  }
  set entries [lsort -integer -index 0 [dict get $chains $chain]]
  set clocks {}
  set expected 0
  foreach entry $entries {
    lassign $entry position instance clock
    if {$position != $expected} {
      fail_check "chain $chain has no position $expected"
    }
    incr expected
    if {![dict exists $flops $instance]} {
      fail_check "chain $chain, position $position: $instance is no scan flop of the netlist"
    }
    dict incr clocks $clock
  }
  lappend lengths [llength $entries]
  puts "scan_shift: chain $chain, [llength $entries] flops, clocks [dict keys $clocks]"
}
foreach chain [dict keys $chains] {
  if {![string is integer -strict $chain] || $chain < 0 || $chain >= $chain_count} {
    fail_check "chain $chain of $chain_list has no scan port"
  }
}
set unlisted {}
foreach name [dict keys $flops] {
  if {![dict exists $listed $name]} {
    lappend unlisted $name
  }
}
if {[llength $unlisted]} {
  fail_check "[llength $unlisted] scan flops are on no listed chain, first [lindex $unlisted 0]"
}

# Write the chain lengths for the bench
set header [open $work/scan_chains.svh w]
puts $header "localparam int CHAINS = $chain_count;"
puts $header "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
close $header

# Model the cells from their Liberty functions
# The clock gates have no function there and come from scan_cells.v. The SRAM is an empty shell, since shift
# mode never reads it.
run_step "modelling the cells from Liberty" $work/cells.log yosys -q -p \
  "read_liberty -ignore_miss_func $cell_library; setattr -mod -unset blackbox -unset whitebox *;\
   write_verilog -noattr $work/cells.v; read_liberty -lib $sram_library; write_verilog -noattr -blackboxes $work/sram.v"

# Build and run the flush
run_step "compiling the netlist" $work/compile.log verilator --binary --timing -j 3 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique --top-module scan_shift_tb -I$work --Mdir $work/obj -o scan_shift \
  $work/cells.v $work/sram.v $here/scan_cells.v $netlist $here/scan_shift_tb.sv
run_step "shifting" $work/shift.log $work/obj/scan_shift +verilator+rand+reset+2 +verilator+seed+1
set log [open $work/shift.log]
set result [read $log]
close $log
puts -nonewline $result
if {![regexp -line {^scan_shift: PASS} $result]} {
  fail_check "no PASS line in $work/shift.log"
}
