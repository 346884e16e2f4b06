# Layout for the own checks

# Stop with a failure line, so that make sees the check fail
proc fail_check {message} {
  puts "$::check_name: FAIL, $message"
  exit 1
}

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    fail_check "$what not found: '$path'"
  }
}

proc require_variable {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_check "$name is not set"
  }
  return $::env($name)
}

set project [file normalize [file join [file dirname [info script]] .. ..]]
set kit [require_variable PDK_ROOT]/ihp-sg13g2/libs.ref
# Take the 256x16 SRAM unless SRAM_NAME names the layout's own
set sram_name RM_IHPSG13_2P_256x16_c2_bm_bist
if {[info exists ::env(SRAM_NAME)] && $::env(SRAM_NAME) ne ""} {
  set sram_name $::env(SRAM_NAME)
}

# Read the LEFs that the layout was made with
# The flow's platform keeps its own copy of the kit's technology and cell LEFs, whose via rules the DEF names.
set platform [require_variable FLOW_HOME]/platforms/ihp-sg13g2
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram_name.lef] {
  require_file $lef "LEF"
  read_lef $lef
}

set layout_def [require_variable LAYOUT_DEF]
require_file $layout_def "layout DEF"
puts "$check_name: reading $layout_def"
if {[catch {read_def $layout_def} message]} {
  fail_check "DEF not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail_check "no instances in $layout_def"
}

# Sort the instances into macros, standard cells and physical cells
# Filler, decap and tap cells carry no logic, so they count in no cell area.
set macros {}
set cells {}
set physical_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical_cells $inst
  } else {
    lappend cells $inst
  }
}
puts "$check_name: [llength $cells] standard cells, [llength $macros] macros, [llength $physical_cells] filler, decap and tap cells"

proc area_um2 {insts} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}
