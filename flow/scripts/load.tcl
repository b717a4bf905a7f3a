# ============================================================================
# load.tcl : level settings, libraries and a stage's database
# ============================================================================

# Every stage script sources this file, then reads its own input.
set level      $::env(DESIGN_NAME)
set level_dir  $::env(FLOW_DIR)/$level
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
file mkdir $results $reports

source $level_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
if {[info exists layout_effort]} {
    set_layout_effort $layout_effort
}

# One corner per session, slow unless the stage names another. The macros
# have a typical view only; the hardened partitions have one per corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_libs [dict create \
    slow    [concat $::env(SLOW_CELL_LIBS)    $::env(MACRO_LIBS) $::env(BLOCK_SLOW_LIBS)] \
    typical [concat $::env(TYPICAL_CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_TYPICAL_LIBS)] \
    fast    [concat $::env(FAST_CELL_LIBS)    $::env(MACRO_LIBS) $::env(BLOCK_FAST_LIBS)]]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}

# Cells the flow may not add: those without a scan twin, latches and clock
# gates beyond the RTL's, and the small drives that crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4_ASAP7* *DFFLQ*_ASAP7* *SDFL*_ASAP7* *DHLx*_ASAP7* *DLLx*_ASAP7* *ICG*_ASAP7*}

proc load_database {name} {
    read_db $::results/$name
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
}
