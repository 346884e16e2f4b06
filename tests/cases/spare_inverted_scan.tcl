# A spare register's scan data through one inverter
#
# Puts an inverter between the first spare register whose output loads a scan input directly and that scan
# input, and writes the edited layout. The spare check must find the scan data inverted.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set sram_name RM_IHPSG13_2P_256x16_c2_bm_bist
if {[info exists ::env(SRAM_NAME)] && $::env(SRAM_NAME) ne ""} {
  set sram_name $::env(SRAM_NAME)
}
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_name.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set target ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_*_flop [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $inst} {
      set target [list $inst $net $iterm]
      break
    }
  }
  if {$target ne ""} {
    break
  }
}
if {$target eq ""} {
  error "no spare register drives a scan input directly"
}
lassign $target register net load

set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] bad_scan_inverter]
$inverter setLocation {*}[$register getLocation]
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create $block bad_scan_inverted]
$load disconnect
$load connect $inverted
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
puts "Put bad_scan_inverter between [$register getName]/Q and [[$load getInst] getName]/SCD"
write_def $::env(EDITED_DEF)
