# ============================================================================
# settings.tcl : deagg_slice layout settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The slice is drawn as the north row sees it, with every signal pin on the
# south edge that faces the spine. Slices 2 and 3 are the same block
# mirrored about the x axis.
source $::env(FLOW_DIR)/scripts/outline.tcl
set die_area     [list 0 0 $slice_width $slice_height]
set core_area    [list 1.08 1.35 [expr {$slice_width - 1.08}] [expr {$slice_height - 1.35}]]
set macro_halo   2.0

# Bank macros stand in facing pairs across a logic channel.
set bank_channel 17.28

# Utilization target of the plan. The floorplan check holds the outline to
# the width step that comes nearest it. Heights are set by the die, whose
# height the two slice rows and the spine's routing fix.
set target_utilization 62
set outline_step       0.432

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_edge     bottom
set pin_layers   {M3 M5}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid_script   $::env(FLOW_DIR)/scripts/pdn_partition.tcl

# M5 and M6 straps in VSS and VDD pairs, offsets from the core's lower left
# corner. Every M6 pair is a supply pin, which the top's M7 straps feed.
set strap_pitch   5.4
set m5_offset     1.5
set m6_offset     0.55
set m5_strap      {0.12 0.072}
set m6_strap      {0.288 0.096}

# Register files draw about seven times the current density of a bank
# macro, so their own M5 straps are wider and four times as close, and a
# pair straddles the macro's centre, where its M4 supply stripes are fed in
# the IR analysis.
set regfile_pitch  1.35
set regfile_offset 1.324
set regfile_strap  {0.216 0.096}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Ports that reach a partition pin without a buffer of this level
set unbuffered_ports {}

# Input ports whose registers are placed at their pins. Left free, the bank's
# grant and write registers went 100 um north to the macros they feed, and
# the wire from the pin, which placement prices far below its routed delay,
# came to miss setup behind the hold buffers that its estimate had asked for.
set pin_registers {grant_* write_*}

# scan_enable is constant in both modes, so the estimate gives its net no
# wire, and its slew is repaired without the case analysis. Left under it,
# the routed net reached 0.3249 ns at ten buffers of its tree in the
# sign-off's extraction, over the 0.32 ns limit.
set repair_case_ports {scan_enable 0}

set place_density 0.68
set scan_chains   12
set chain_limit   1500
set scan_band     5.4

# Port registers that come later than this after the mean clock arrival, in
# ps, are moved up the tree. On the outline of 190.512 um the bank's return
# registers, behind their output gates, came 41 ps after the reference
# register and 15 ps short of their output budget, where the tree builder
# had seen 26.6 ps of skew in all. Moved to within 7 to 9 ps of the mean on
# the estimated wires, they still came 15 ps after it on the routed tree and
# missed their budget by 3.2 ps, so they aim 10 ps ahead of the mean.
set port_clock_late   5
set port_clock_target -10

# Hold margin of every repair after the tree, for the few picoseconds that
# flat timing at the top reads worse than a block alone
set hold_margin 6

# Port paths are repaired without that margin on global routes, because the
# top's register and wire outside the pin give them far more in flat timing.
set port_hold_margin 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer M6

# Repair on the extracted wires after detailed routing. Routing left a scan
# input 0.3 ps short of hold, whose repair on global routes keeps no margin.
# Slew and load stay with the repairs before routing.
set routed_repair_rounds      2
set routed_repair_hold_margin 2
set routed_repair_design      0

# The scan enable tree ended with six pins at 0.3221 ns at SS in the
# sign-off's extraction, over the 0.32 ns limit, behind an inverter that the
# repairs before routing had sized without the case analysis (run
# slice_signoff_07). Its routed round aims at 0.29 ns, as at the strip.
set routed_case_port_slew 290

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Pixels across; cells narrower than a pixel are not drawn.
set image_width 1000
