# Cell models for a routed netlist

proc fail_check {message} {
  puts "netlist_models: FAIL, $message"
  exit 1
}

proc read_text {path what} {
  if {$path eq "" || ![file readable $path]} {
    fail_check "$what not found: '$path'"
  }
  set source [open $path]
  set text [read $source]
  close $source
  return $text
}

if {[llength $argv] < 4} {
  fail_check "usage: netlist_models.tcl NETLIST STUBS CELL_LEF MODEL..."
}
set model_files [lassign $argv netlist stubs cell_lef]

# Collect the physical-only masters of the kit
set physical {}
set macro ""
foreach line [split [read_text $cell_lef "cell LEF"] \n] {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    continue
  }
  if {$macro ne "" && [regexp {^\s*CLASS\s+(CORE\s+(SPACER|ANTENNACELL|WELLTAP)|ENDCAP|COVER)\y} $line]} {
    dict set physical $macro 1
  }
}
if {[dict size $physical] == 0} {
  fail_check "no physical-only macro in $cell_lef"
}

# Collect the modules of the kit's models
set modelled {}
foreach path $model_files {
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read_text $path "model"]] {
    dict set modelled $name 1
  }
}

# Count the masters of the netlist and the pins that physical-only instances connect
set masters {}
set pins {}
set top_found 0
regsub -all {/\*.*?\*/} [read_text $netlist "netlist"] "" text
regsub -all -line {//.*$} $text "" text
foreach statement [split $text ";"] {
  if {![regexp {^\s*(\S+)\s+(\S+)\s*\(} $statement -> master instance]} {
    continue
  }
  if {$master eq "module"} {
    if {$instance eq "scan_integrator"} {
      set top_found 1
    }
    continue
  }
  if {$master in {input output inout wire assign endmodule}} {
    continue
  }
  dict incr masters $master
  if {[dict exists $physical $master]} {
    foreach {match pin} [regexp -all -inline {\.(\w+)\s*\(} $statement] {
      dict set pins $master $pin 1
    }
  }
}
if {!$top_found} {
  fail_check "no module scan_integrator in $netlist"
}

# Model physical-only masters as empty modules, and fail on any other master without a model
set missing {}
set stubbed {}
set instances 0
dict for {master count} $masters {
  incr instances $count
  if {[dict exists $physical $master]} {
    lappend stubbed $master
  } elseif {![dict exists $modelled $master]} {
    lappend missing "$master ($count)"
  }
}
if {[llength $missing]} {
  fail_check "no model for [join $missing {, }]"
}

# Write the stubs with the pins that the netlist connects, so that they also stand for a model without ports
set target [open $stubs w]
puts $target "// Physical-only cells of the routed netlist\n"
foreach master [lsort $stubbed] {
  set ports {}
  if {[dict exists $pins $master]} {
    set ports [lsort [dict keys [dict get $pins $master]]]
  }
  puts $target "module $master ([join $ports {, }]);"
  foreach port $ports {
    puts $target "  inout $port;"
  }
  puts $target "endmodule\n"
}
close $target
puts "netlist_models: $instances instances of [dict size $masters] masters in $netlist"
if {[llength $stubbed]} {
  puts "netlist_models: physical-only masters as empty modules: [join [lsort $stubbed] {, }]"
} else {
  puts "netlist_models: no physical-only cell in the netlist"
}
puts "netlist_models: PASS, every logic master has a model, stubs in $stubs"
