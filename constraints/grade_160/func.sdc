# Scan integrator 160 MHz grade, func mode

set constraint_mode func
set constraint_grade 160
source [file join [file dirname [info script]] .. scan_integrator.sdc]
