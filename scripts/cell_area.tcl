# ============================================================================
# cell_area.tcl : standard-cell area of a level after synthesis and scan swap
# ============================================================================

read_db $::env(CHECK_DATABASE)
source $::env(CHECK_SCRIPTS)/check_common.tcl

set units [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [lsearch -exact $physical_cells [$master getName]] >= 0} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

set result [open $::env(CHECK_METRICS) a]
puts $result [format "synthesis_area  %.1f" $area]
puts $result "synthesis_database  $::env(CHECK_DATABASE)"
close $result
