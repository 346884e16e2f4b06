# Scan integrator compact derivative, shift constraints

source [file join [file dirname [info script]] .. shift.sdc]

# The ECO revision's bars from the start: hold uncertainty 60 ps and a transition limit of 0.9 ns
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.9 [current_design]
