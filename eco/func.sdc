# Scan integrator ECO revision, func mode

source [file join [file dirname [info script]] .. constraints func.sdc]

# Tighten the hold uncertainty and the transition limit
# The reliability review for a 15-year service life asks for 60 ps and 0.9 ns; the rest stays as in the base.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.9 [current_design]
