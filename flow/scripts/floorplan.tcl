# ============================================================================
# floorplan.tcl : outline, macros, pins and taps
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------

source $level_dir/macros.tcl
source $level_dir/pins.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows stay clear of each macro by its halo; a tap every 25 um keeps every
# cell well within the 30 um rule.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

report_design_area
write_db $results/2_1_floorplan.odb
