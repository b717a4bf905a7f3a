# ============================================================================
# image.tcl : layout pictures from a placed or routed DEF
# ============================================================================

# Run in OpenROAD, which reads the router's layout as DEF and draws it
# off screen. The placed layout unless LAYOUT_DEF and IMAGE_NAME name another.
set name    $::env(DESIGN_NAME)
set images  $::env(RESULTS_DIR)/images
set drawing [expr {[info exists ::env(CONGESTION_IMAGE)] && $::env(CONGESTION_IMAGE)}]
set layout  [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "3_place.def"}]
set picture [expr {[info exists ::env(IMAGE_NAME)] ? $::env(IMAGE_NAME) : "place"}]
file mkdir $images

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$layout
source $::env(FLOW_DIR)/$name/settings.tcl

# Congestion needs a global route on the router's layers.
if {$drawing} {
    foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_SLOW_LIBS)] {
        read_liberty $lib
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    global_route -allow_congestion -congestion_report_file $images/congestion.rpt
}

# Placement without the power grid, so the cells show
gui::show "
    gui::set_display_controls {Nets/Power}  visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Misc/Scale bar} visible true
    save_image -width $image_width $images/$picture.png
    if {$drawing} {
        gui::set_display_controls {Nets/*} visible false
        gui::set_display_controls {Instances/StdCells/*} visible false
        gui::set_display_controls {Heat Maps/Routing Congestion} visible true
        save_image -width $image_width $images/congestion.png
    }
" false
