# Power grid

# Connect the cells' rails and the SRAMs' periphery, array and ground pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails and TopMetal1 straps up the die, which are the
# block's supply pins. The rails reach TopMetal1 through stacked vias. Metal5
# straps across the rows would cut some rails off from the stacks of their
# own net, so Metal5 carries supply only over the SRAMs. TopMetal2 stays free
# for the level above.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across each macro's Metal4 supply pins. With the
# first VDD strap 10 um in and a pair every 30 um, VDD crosses both the
# periphery pins (47 um tall) and the array pins whichever way up the macro is.
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -grid_over_boundary -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 10.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
