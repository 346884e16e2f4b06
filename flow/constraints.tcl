# Constraint checks on the synthesized netlist

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

# Read the constraints as written and fail on any that matches nothing
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
puts $messages
set unmatched [lsearch -all -inline -regexp [split $messages \n] {not found|does nothing|matches nothing}]
if {[llength $unmatched]} {
  error "constraints that match nothing:\n[join $unmatched \n]"
}
puts "Constraint check: every constraint matches"

check_timing_setup
