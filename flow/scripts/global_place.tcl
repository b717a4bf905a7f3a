# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
load_database 2_3_pdn.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock  $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Port registers at their pins
# ----------------------------------------------------------------------------

# A register that a listed input port drives alone is put beside its pin and
# held there while the rest is placed, then freed for legalization. The
# wire to it stays short, so the port path keeps the same share of gate
# delay at every corner as the clock tree that it is timed against, and the
# hold buffers that the repair adds behind it cost little setup.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [lmap value $core_area {expr {round($value * $units)}}] core_left core_bottom core_right core_top
set held {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set listed 0
    foreach pattern $pin_registers {
        if {[string match $pattern [$bterm getName]]} { set listed 1 }
    }
    set net [$bterm getNet]
    if {!$listed || $net eq "NULL" || [$net getITermCount] != 1} continue
    set register [[lindex [$net getITerms] 0] getInst]
    if {![[$register getMaster] isSequential]} continue

    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set width [[$register getMaster] getWidth]
    set height [[$register getMaster] getHeight]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
    $register setLocation [expr {max($core_left, min($core_right - $width, $x))}] \
        [expr {max($core_bottom, min($core_top - $height, $y))}]
    $register setPlacementStatus FIRM
    lappend held $register
}
puts "Port registers held at their pins: [llength $held]"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

foreach register $held {
    $register setPlacementStatus PLACED
}

write_db $results/3_1_global_place.odb
