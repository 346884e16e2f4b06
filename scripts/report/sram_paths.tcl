# SRAM paths of a layout stage

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SRAM_PATHS_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SRAM_PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set routed_spef $::env(RESULTS_DIR)/$::env(SRAM_PATHS_STAGE).spef
if {[file exists $routed_spef]} {
  read_spef $routed_spef
} elseif {[string match "5_*" $::env(SRAM_PATHS_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/sram_paths_$::env(SRAM_PATHS_STAGE).rpt
sta::redirect_file_begin $report
puts "SRAM paths at $::env(SRAM_PATHS_STAGE), function mode, slow corner, propagated clocks"

# Collect the SRAM pins by class
set sram_cells [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)"]
if {![llength $sram_cells]} {
  error "sram_paths: no cell of $::env(SRAM_NAME)"
}
set classes {
  write_data    A_DIN*
  write_address A_ADDR*
  write_enable  A_MEN
  read_address  B_ADDR*
  read_enable   B_MEN
}

# Report the worst setup slack of each class, over every SRAM
puts [format "\n%-14s %9s  %s" class slack "worst path (start -> end)"]
foreach {class pattern} $classes {
  set pins {}
  foreach cell $sram_cells {
    set pins [concat $pins [get_pins -of_objects $cell -filter "name =~ $pattern"]]
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "sram_paths: no timed path to $class"
  }
  puts [format "%-14s %9.3f  %s -> %s" $class [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Read data: from B_DOUT to the read-data registers
set dout {}
foreach cell $sram_cells {
  set dout [concat $dout [get_pins -of_objects $cell -filter "name =~ B_DOUT*"]]
}
set path [lindex [find_timing_paths -through $dout -path_delay max -group_path_count 1] 0]
if {$path eq ""} {
  error "sram_paths: no timed path through B_DOUT"
}
puts [format "%-14s %9.3f  %s -> %s" read_data [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

# Show the worst write-data and read-data paths in full
set write_pins {}
foreach cell $sram_cells {
  set write_pins [concat $write_pins [get_pins -of_objects $cell -filter "name =~ A_DIN*"]]
}
puts "\nWorst write-data path"
report_checks -to $write_pins -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
puts "\nWorst read-data path"
report_checks -through $dout -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
sta::redirect_file_end
puts [exec head -12 $report]
