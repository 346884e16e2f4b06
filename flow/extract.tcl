# Parasitics of one corner

# Load the routed database as the final report does
# The Liberty must be read before the platform's layer resistances, because the router takes resistances that come
# before any Liberty in the wrong unit and extracts with them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Take every layer's resistance from the kit's technology LEF
# The platform's RC settings, which the flow loads with the design, give Via1 to Via4 2 ohm against the kit's
# 20 ohm. They fit the estimates before routing, and an extraction with them would understate every net's
# resistance.
set tech [ord::get_db_tech]
set lef [open $::env(EXTRACT_TECH_LEF)]
set layer_name ""
set restored 0
foreach line [split [read $lef] \n] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s+RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> per_square ohms]} {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "extract: layer $layer_name of the LEF is not in the database"
    }
    $layer setResistance $ohms
    incr restored
  }
}
close $lef
if {$restored < 14} {
  error "extract: only $restored layer resistances found in $::env(EXTRACT_TECH_LEF)"
}
puts "extract: $restored layer resistances from [file tail $::env(EXTRACT_TECH_LEF)]"

# Extract the routed wires with the nominal rules
puts "extract: [file tail $::env(EXTRACT_SPEF)] with [file tail $::env(EXTRACT_RULES)]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
