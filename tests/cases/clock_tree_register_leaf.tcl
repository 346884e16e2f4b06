# Register clock leaf behind delay cells

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set sram_name RM_IHPSG13_2P_256x16_c2_bm_bist
if {[info exists ::env(SRAM_NAME)] && $::env(SRAM_NAME) ne ""} {
  set sram_name $::env(SRAM_NAME)
}
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_name.lef
read_def $::env(LAYOUT_DEF)

# Find the clk_core leaf buffers that drive flip-flops alone
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_core [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set loads [lmap iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  set registers [lmap iterm $loads {
    if {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} { set iterm } else continue
  }]
  if {[llength $registers] && [llength $registers] == [llength $loads]} {
    lappend leaves [list [llength $registers] [$inst getName] $inst]
  }
}
if {![llength $leaves]} {
  error "no clk_core leaf buffer drives flip-flops alone"
}

# Swap the leaf with the most flip-flops and the buffer that feeds it for delay cells
# Nets and wires stay as they are, so the layout's SPEF still annotates them. One delay cell alone puts its
# flip-flops only just past the skew limit, so the branch above the leaf is slowed as well.
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [lindex [lsort -integer -decreasing -index 0 [lsort -index 1 $leaves]] 0] count name leaf
set feed [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
if {[$feed getName] eq "clkbuf_0_clk_core"} {
  error "$name hangs on the root of the tree"
}
foreach inst [list $leaf $feed] {
  puts "Swapping [$inst getName] ([[$inst getMaster] getName]) for [$delay_cell getName]"
  $inst swapMaster $delay_cell
}
puts "Delayed the $count flip-flops behind $name and the branch of [$feed getName]"
write_def $::env(EDITED_DEF)
