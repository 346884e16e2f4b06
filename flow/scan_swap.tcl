# Scan flop swap

source $::env(FLOW_DIR)/checks.tcl

# Each flop gets its scan twin. The scan input is held on the flop's own
# output until the chains are stitched after a first global placement, so
# that no flop loads its neighbors yet.
set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  dict for {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {[dict exists $connections Q]} {
    [$twin findITerm SCD] connect [dict get $connections Q]
  } else {
    [$twin findITerm SCD] connect [dict get $connections Q_N]
  }
  incr swapped
}
global_connect
puts "Scan swap: $swapped flops now scan flops"

check_timing_setup
check_supply_connected -floorplanning
write_def $::env(RESULTS_DIR)/3_1_scan_swap.def
