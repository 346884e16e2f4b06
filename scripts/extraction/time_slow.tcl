# Setup slack at the slow corner, function mode, of the hand-off views in CAPNOTE_HANDOFF with the SPEF CAPNOTE_SPEF

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set handoff $::env(CAPNOTE_HANDOFF)
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $handoff/scan_integrator.v
link_design scan_integrator

# Count the warnings about the antenna diodes, which the netlist leaves out
sta::redirect_string_begin
read_spef $::env(CAPNOTE_SPEF)
set warnings [llength [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {\S}]]
puts "time_slow: [file tail $::env(CAPNOTE_SPEF)], $warnings warnings"

read_sdc $handoff/scan_integrator.func.sdc
report_checks -path_delay max -group_path_count 1 -format end -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -fields {capacitance slew} -digits 3 -group_path_count 1 -path_group clk_core
