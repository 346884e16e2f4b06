# Scan integrator, scan shift mode

set constraint_mode shift
source [file join [file dirname [info script]] scan_integrator.sdc]
