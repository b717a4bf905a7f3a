# ============================================================================
# macros.tcl : deagg_resequencer macro placement
# ============================================================================

# The four pointer macros stand in one column down the middle of the strip,
# centred on the spine band: completion port p writes copy p from the west,
# and the release queue reads them on its way to the outputs in the band.
# Pins face west, toward the allocation logic.

lassign $core_area core_left core_bottom core_right core_top

proc snap {value pitch origin} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

set pointers [macros_of fakeregfile_64x64]
if {[llength $pointers] != 4} {
    error "expected 4 pointer macros, found [llength $pointers]"
}
set pointer_height 28.0
set pointer_gap    4.32
set column_x [snap [expr {($core_left + $core_right) / 2 - 4.18}] 0.054 0]
set stack    [expr {4 * $pointer_height + 3 * $pointer_gap}]
set y [snap [expr {($spine_bottom + $spine_top - $stack) / 2}] 0.27 $core_bottom]

# Copy 0 on top, as completion port 0 enters at the north end
foreach name [lreverse $pointers] {
    place_macro -macro_name $name -location [list $column_x $y] -orientation R0
    set y [snap [expr {$y + $pointer_height + $pointer_gap}] 0.27 $core_bottom]
}
