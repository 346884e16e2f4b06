# Scan integrator constraints

# Pick the mode
# func.sdc and shift.sdc name the sign-off mode. Read alone, this file gives the layout flow's constraints, in which
# scan_en and test_mode are left free so that the shift paths are timed and get hold repair too.
if {![info exists constraint_mode]} {
    set constraint_mode layout
}
if {$constraint_mode ni {func shift layout}} {
    error "scan_integrator.sdc: unknown mode $constraint_mode"
}

# Pick the speed grade
# The 160 MHz grade sets constraint_grade before it reads this file. It has the same ports, budgets and modes, and
# takes the hold uncertainty and transition limit of the 137.5 MHz ECO revision from the start.
if {![info exists constraint_grade]} {
    set constraint_grade 137
}
if {$constraint_grade eq 137} {
    set function_core_period 7.27
    set hold_uncertainty 0.04
    set max_transition 1.2
} elseif {$constraint_grade eq 160} {
    set function_core_period 6.25
    set hold_uncertainty 0.06
    set max_transition 0.9
} else {
    error "scan_integrator.sdc: unknown speed grade $constraint_grade"
}

# Clocks
# clk_cfg comes from the source of clk_core divided by two, so its rising edges fall on every other clk_core edge.
if {$constraint_mode eq "shift"} {
    set core_period 40.0
    set config_period 40.0
} else {
    set core_period $function_core_period
    set config_period [expr {2 * $function_core_period}]
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $config_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transition limits
set_max_transition $max_transition [current_design]
set_max_transition -clock_path 0.9 [all_clocks]

# Hold the test controls
if {$constraint_mode eq "func"} {
    # Function mode runs with the reset synchronizers in use
    set_case_analysis 0 [get_ports test_mode]
    # Function mode runs with the scan multiplexers on their data inputs and the clock gates on their enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$constraint_mode eq "shift"} {
    # Scan shift bypasses the reset synchronizers, so the tester controls every register reset
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift selects the chain inputs and holds every clock gate open
    set_case_analysis 1 [get_ports scan_en]
}

# Group the ports
set clock_ports [get_ports {clk_core clk_cfg}]
set resets [get_ports {rst_core_n rst_cfg_n}]
set west_inputs [get_ports {cell_* hist_*} -filter "direction == input"]
set west_outputs [get_ports hist_ready]
set east_outputs [get_ports res_*]
set config_inputs [get_ports cfg_* -filter "direction == input"]
set config_outputs [get_ports cfg_* -filter "direction == output"]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
# Chains 0 to 5 hold clk_core registers and chains 6 and 7 clk_cfg registers, as the layout flow stitches them.
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set config_test_inputs [get_ports {scan_in[6] scan_in[7]}]
set config_test_outputs [get_ports {scan_out[6] scan_out[7]}]

# Drivers and loads
# The tester drives and loads every port alike in scan shift.
if {$constraint_mode eq "shift"} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_load 0.030 [all_outputs]
} else {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X $west_inputs
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $config_inputs
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [concat $clock_ports $resets $test_inputs]
    set_load 0.010 [concat $west_outputs $east_outputs]
    set_load 0.030 [concat $config_outputs $test_outputs]
}

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set config_reference [at_mean_arrival clk_cfg]

proc port_budget {direction reference delay ports} {
    set_${direction}_delay {*}$reference -max $delay $ports
    set_${direction}_delay {*}$reference -min 0.0 $ports
}

# Budgets
# Scan shift gives every port 10 ns of its 40 ns clock. The layout flow gives the test ports the same share of the
# function clock, which is enough to buffer scan_en and to repair hold on the shift paths.
if {$constraint_mode eq "shift"} {
    set west_input_budget 10.0
    set west_output_budget 10.0
    set east_output_budget 10.0
    set config_budget 10.0
    set test_budget 10.0
    set config_test_budget 10.0
} else {
    set west_input_budget 2.9
    set west_output_budget 3.3
    set east_output_budget 3.3
    set config_budget 7.3
    if {$constraint_mode eq "func"} {
        set test_budget 7.3
        set config_test_budget 7.3
    } else {
        set test_budget [expr {0.25 * $core_period}]
        set config_test_budget [expr {0.25 * $config_period}]
    }
}

# West edge on clk_core
port_budget input $core_reference $west_input_budget $west_inputs
port_budget output $core_reference $west_output_budget $west_outputs

# East edge on clk_core
port_budget output $core_reference $east_output_budget $east_outputs

# AXI4-Lite on clk_cfg
port_budget input $config_reference $config_budget $config_inputs
port_budget output $config_reference $config_budget $config_outputs

# Test ports on the clock of their chain
port_budget input $core_reference $test_budget $core_test_inputs
port_budget output $core_reference $test_budget $core_test_outputs
port_budget input $config_reference $config_test_budget $config_test_inputs
port_budget output $config_reference $config_test_budget $config_test_outputs

# Resets
# rst_core_n and rst_cfg_n are asynchronous. Bound each raw reset to one function-mode core period on its way to
# the synchronizers, and with test_mode high to every register, so that its buffer tree is built and timed.
set_max_delay -ignore_clock_latency $function_core_period -from $resets
# The raw reset has no clock for a removal check. Removal is timed from the synchronizer outputs in function mode.
set_false_path -hold -from $resets

# Scan chain ends in function mode
# With scan_en low no register samples scan_in and no receiver samples scan_out, but both paths stay timed. Two
# clk_core cycles let the 7.3 ns budget of a clk_core chain's ports fit the function clock of either grade; the clk_cfg chains need
# no exception. The equivalence of the placed netlist with the RTL, in which scan_in is unread and scan_out tied
# low, holds scan_en low and so proves that neither path carries function data. Before the chains are stitched,
# scan_in drives nothing and scan_out is tied low, so there is nothing to relax.
set stitched 0
if {$constraint_mode eq "func"} {
    set stitched [llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]
}
if {$stitched} {
    # A clk_core chain's first register samples scan_in only while scan_en is high
    set_multicycle_path -setup 2 -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
    # Keep the hold check on the first edge
    set_multicycle_path -hold 1 -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
    # A clk_core chain's last register drives scan_out, which is sampled only while scan_en is high
    set_multicycle_path -setup 2 -to $core_test_outputs
    # Keep the hold check on the first edge
    set_multicycle_path -hold 1 -to $core_test_outputs
}

unset constraint_mode
unset constraint_grade
