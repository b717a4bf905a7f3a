# ============================================================================
# settings.tcl : deagg_top layout settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Re-sequencer strip on the west edge, two rows of two slices facing a
# horizontal spine, a channel between the slice columns and a strip on the
# east edge for the egress stations.
source $::env(FLOW_DIR)/scripts/outline.tcl

set west_column_x  [expr {$strip_x + $strip_width + $west_channel}]
set east_column_x  [expr {$west_column_x + $slice_width + $column_channel}]
set die_width      [expr {$east_column_x + $slice_width + $east_strip}]
set spine_bottom   $slice_height
set spine_top      [expr {$slice_height + $spine_height}]
set die_height     [expr {$spine_top + $slice_height}]

set die_area       [list 0 0 $die_width $die_height]
set core_area      $die_area
set macro_halo     1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set side_layers   {M4 M6}
set bottom_layers {M3 M5}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid_script   $::env(FLOW_DIR)/deagg_top/pdn.tcl
set strap_pitch   10.8
set upper_pitch   21.6
set bump_pitch    50.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Ports that reach a partition pin without a buffer of this level
set unbuffered_ports {completion*}

set place_density 0.60
set scan_chains   8
set chain_limit   1500
set scan_band     5.4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The top routes over the partitions on M7 only; M8 and M9 carry power.
set min_routing_layer M2
set max_routing_layer M7

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Pixels across; cells narrower than a pixel are not drawn.
set image_width 2000
