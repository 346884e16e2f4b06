# Scan integrator 160 MHz grade, layout constraints

set constraint_grade 160
source [file join [file dirname [info script]] .. scan_integrator.sdc]
