# Scan integrator, function mode

set constraint_mode func
source [file join [file dirname [info script]] scan_integrator.sdc]
