# Scan integrator w128 synthesis

# Settings from tools.mk
set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
if {![llength $sources]} {
    error "synth_w128.tcl: no RTL sources given"
}
puts "synth: $top from [llength $sources] files into $out"
set_thread_count 8

# Read the slow corner, standard cells first for the units and the SRAM last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib

# Read the wires of the process in place of the library's wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef

# Bar cells that the netlist must not hold
# Every register maps to sg13g2_dfrbpq_1, which the scan step swaps for sg13g2_sdfrbpq_1. Clock gates come only
# from the RTL, and delay cells are left to hold repair.
set_dont_use {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_sighold
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL under its own name and polarity
# Constant and equal registers stay too, so that the sign-off comparison with the RTL pairs them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_cfg_n}

# Read the RTL
set options [list -top $top]
foreach folder $::env(SYNTH_INCLUDES) {
    lappend options -include $folder
}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $setting
    puts "synth: parameter $setting"
}
read_rtl {*}$options {*}$sources

# Read the derivative's layout constraints
# They source the block's constraints one folder up, which source the sign-off helper, so both folders are opened.
set layout_sdc constraints/w128/layout.sdc
puts "synth: constraints from $layout_sdc"
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $layout_sdc

# Time the ports from the registers' clock
# Port budgets count from the mean clock arrival once the tree is built, so no tree depth is credited to them here.
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates, also those that are always open
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build
synthesize -stages $out/stages
report_results

# Count cells and area
set counts [dict create cells 0 buffers 0 ties 0 macros 0]
set areas [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set area [get_property $cell area]
    dict incr counts cells
    if {[string match RM_IHPSG13_* $name]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match sg13g2_buf_* $name]} {
        dict incr counts buffers
    } elseif {$name in {sg13g2_tiehi sg13g2_tielo}} {
        dict incr counts ties
    }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [open $out/counts.txt w]
puts $summary "cells_all [dict get $counts cells]"
puts $summary "cells_logic $logic"
puts $summary "buffers [dict get $counts buffers]"
puts $summary "ties [dict get $counts ties]"
puts $summary "macros [dict get $counts macros]"
puts $summary "area_cells_um2 [format %.1f [dict get $areas cells]]"
puts $summary "area_macros_um2 [format %.1f [dict get $areas macros]]"
close $summary
puts "synth: [dict get $counts cells] cells, $logic without buffers and ties, [dict get $counts macros] macros"

# Report the worst paths by capturing clock
foreach clock {clk_core clk_cfg} {
    puts "synth: worst path captured by $clock"
    report_checks -to [get_clocks $clock]
}
report_checks -path_count 20 -format end
report_estimate -path_count 4
report_cell_usage

# Write the netlist and the register record
write_netlist $out/scan_integrator.synth.v
write_register_record $out/registers.tsv
puts "synth: wrote $out/scan_integrator.synth.v"
