# Placement checks and reports

source $::env(FLOW_DIR)/checks.tcl

# Release the SRAM registers that were held through detailed placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

check_placement
check_macros_legal
check_pins_placed
check_supply_connected
check_timing_setup

report_worst_slack -max -digits 3
report_tns -digits 3

write_def $::env(RESULTS_DIR)/3_5_place_dp.def
write_verilog $::env(RESULTS_DIR)/3_place.v
