# Clock tree preparation

# Take the SRAM clock pins off clk_core while the tree is built. The tree
# builder balances every sink to the same arrival and ignores pin latencies,
# so the early SRAM branch is hung on the finished tree instead.
set sram_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne "clk_core"} {
      error "[$inst getName]/$pin is not on clk_core"
    }
    $iterm disconnect
    incr sram_pins
  }
}
puts "Clock tree preparation: $sram_pins SRAM clock pins taken off clk_core"
