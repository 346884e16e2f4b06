# Routed netlist with one output register off the reset

proc fail_edit {message} {
  puts "x_reset_netlist_unreset: FAIL, $message"
  exit 1
}

if {[llength $argv] != 3} {
  fail_edit "usage: x_reset_netlist_unreset.tcl NETLIST EDITED_NETLIST PORT"
}
lassign $argv netlist edited port
if {![file readable $netlist]} {
  fail_edit "netlist not found: '$netlist'"
}
set source [open $netlist]
set statements [split [read $source] ";"]
close $source

# Find the cell whose output pin drives a net
proc find_driver {statements net} {
  regsub -all {[][\\.*+?(){}|^$]} $net {\\&} quoted
  set pattern [format {\.(X|Y|Q)\(\s*%s\s*\)} $quoted]
  set index 0
  foreach statement $statements {
    if {[regexp -- $pattern $statement]} {
      return $index
    }
    incr index
  }
  fail_edit "no cell drives $net"
}

# Walk back from the port through its buffers to the register
set net $port
set path {}
while {1} {
  set index [find_driver $statements $net]
  set statement [lindex $statements $index]
  regexp {^\s*(\S+)\s+(\S+)} $statement -> master instance
  lappend path $instance
  if {[regexp {\.RESET_B\(} $statement]} {
    break
  }
  if {![regexp {^sg13g2_buf_} $master] || ![regexp {\.A\(([^)]+)\)} $statement -> net]} {
    fail_edit "$port reaches $master $instance, which is neither a buffer nor a register with RESET_B"
  }
  set net [string trim $net]
}

# Tie its RESET_B high through a tie cell of its own, as the layout does for a register without reset
regsub {\.RESET_B\([^)]*\)} $statement {.RESET_B(x_reset_unreset_high)} statement
lset statements $index $statement
set text [join $statements ";"]
set tie " wire x_reset_unreset_high;\n sg13g2_tiehi x_reset_unreset_tie (.L_HI(x_reset_unreset_high));\nendmodule"
set end [string last "endmodule" $text]
set text [string replace $text $end [expr {$end + 8}] $tie]
set target [open $edited w]
puts -nonewline $target $text
close $target
set buffers [expr {[llength $path] - 1}]
puts "x_reset_netlist_unreset: $port is driven by [lindex $path end] ($master) through $buffers buffer(s)"
puts "x_reset_netlist_unreset: RESET_B of [lindex $path end] tied high, written to $edited"
