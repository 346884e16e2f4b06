# SRAM clock leaves behind delay cells

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set sram_name RM_IHPSG13_2P_256x16_c2_bm_bist
if {[info exists ::env(SRAM_NAME)] && $::env(SRAM_NAME) ne ""} {
  set sram_name $::env(SRAM_NAME)
}
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_name.lef
read_def $::env(LAYOUT_DEF)

# Swap the buffer that drives each SRAM clock pin for a delay cell with the same pins
# Nets and wires stay as they are, so the layout's SPEF still annotates them.
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set swapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$driver getMaster] getName]]
          && [lsearch -exact $swapped [$driver getName]] < 0} {
        $driver swapMaster $delay_cell
        lappend swapped [$driver getName]
      }
    }
  }
}
if {[llength $swapped] == 0} {
  error "no buffer drives an SRAM clock pin"
}
puts "Swapped [llength $swapped] SRAM clock drivers for [$delay_cell getName]"
write_def $::env(EDITED_DEF)
