# Scan integrator 160 MHz grade, shift mode

set constraint_mode shift
set constraint_grade 160
source [file join [file dirname [info script]] .. scan_integrator.sdc]
