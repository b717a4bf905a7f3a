# ============================================================================
# macros.tcl : deagg_slice macro placement
# ============================================================================

# The four bank macros line the north edge, away from the spine, in two
# facing pairs: each pair's pins (west edge in R0) face a shared channel that
# holds the bank input and capture registers, and the bank logic runs south
# from there to the pins. The carry macro takes the north-east corner with
# its pins facing west, into the parser lanes.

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

# Banks
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 4} {
    error "expected 4 bank macros, found [llength $banks]"
}
set bank_width  16.72
set bank_height 84.0
set bank_y [snap [expr {$core_top - $bank_height}] 0.27 $core_bottom]

set x $core_left
foreach name $banks orientation {MY R0 MY R0} gap [list $bank_channel 1.08 $bank_channel 0] {
    set x [snap $x 0.054 0]
    place_macro -macro_name $name -location [list $x $bank_y] -orientation $orientation
    set x [expr {$x + $bank_width + $gap}]
}

# Carry
set carry [macros_of fakeram7_64x256]
if {[llength $carry] != 1} {
    error "expected 1 carry macro, found [llength $carry]"
}
set carry_x [snap [expr {$core_right - 33.25}] 0.054 0]
set carry_y [snap [expr {$bank_y + $bank_height - 46.8}] 0.27 $core_bottom]
place_macro -macro_name [lindex $carry 0] -location [list $carry_x $carry_y] -orientation R0
