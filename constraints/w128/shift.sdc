# Scan integrator w128 derivative, shift constraints

source [file join [file dirname [info script]] .. shift.sdc]

# Tighten hold uncertainty and transition to the ECO revision's bars, 60 ps and 0.9 ns
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.9 [current_design]
