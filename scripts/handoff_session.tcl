# Hand-off timing session

# Read the kit's cells and the SRAM at the sign-off corners
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Take the 256x16 SRAM unless SRAM_NAME names the layout's own
set sram_name RM_IHPSG13_2P_256x16_c2_bm_bist
if {[info exists ::env(SRAM_NAME)] && $::env(SRAM_NAME) ne ""} {
  set sram_name $::env(SRAM_NAME)
}
set session_corners [dict create \
  slow [list slow_1p08V_125C \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_name}_slow_1p08V_125C.lib] \
  fast [list fast_1p32V_m40C \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_name}_fast_1p32V_m55C.lib]]
define_corners {*}[dict keys $session_corners]
dict for {corner views} $session_corners {
  foreach liberty [lrange $views 1 end] {
    read_liberty -corner $corner $liberty
  }
}

# Link the hand-off netlist
set handoff_dir $::env(HANDOFF_DIR)
read_verilog $handoff_dir/scan_integrator.v
link_design scan_integrator

# Annotate each corner with its own parasitics
# The netlist leaves out the antenna diodes, which the SPEF still names, so the warnings are counted, not printed.
dict for {corner views} $session_corners {
  set spef $handoff_dir/scan_integrator_[lindex $views 0].spef
  if {![file readable $spef]} {
    error "no SPEF for corner $corner: $spef"
  }
  sta::redirect_string_begin
  set failed [catch {read_spef -corner $corner $spef} message]
  set spef_messages [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {\S}]
  if {$failed} {
    error "read_spef $spef: $message"
  }
  puts "session: $corner parasitics from [file tail $spef], [llength $spef_messages] warnings"
}
