# ============================================================================
# outline.tcl : block sizes shared by the three levels
# ============================================================================

# Widths are multiples of 0.432 um, so that every block origin at the top
# sits on the M3 and M5 tracks (0.144 um) and on the sites (0.054 um), and
# heights are whole rows (0.27 um).

# Slices and spine
set slice_width    190.512
set slice_height   122.85
set spine_height   90.18

# Re-sequencer strip, the full height of the die
set strip_width    92.880
set strip_height   [expr {2 * $slice_height + $spine_height}]

# Top channels and strips
set strip_x        1.728
set west_channel   10.08
set column_channel 11.664
set east_strip     9.360
