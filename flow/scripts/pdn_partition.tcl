# ============================================================================
# pdn_partition.tcl : partition power grid, M1 to M6
# ============================================================================

# Rails on M1 and M2, M5 straps up and down the block (also over the bank
# macros, whose supply runs on M4), and M6 straps across it as the block's
# supply pins for the top.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitches
# Every M6 pair is a supply pin that the top's M7 straps feed, so the M6
# pitch also sets the number of feed points. The M6 pairs fill the core
# from edge to edge, so that the outer rows do not hang on M5 stubs.
set m5_pitch       5.4
set m6_pitch       5.4
set m6_offset      0.55
set regfile_pitch  1.35

# Core
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: M5 straps cross the macros' M4 supply stripes.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Register files
# A register file draws about 45 uA/um2, seven times a bank macro, so its
# M5 straps stand four times as close, to share that current among more V4
# and V5 cuts. This grid must follow the default one, which it overrides for
# these cells. The slice has none, and pdngen warns of the empty grid
# (PDN-1051).
define_pdn_grid -name regfiles -macro -cells fakeregfile_64x64 -voltage_domains CORE \
    -halo $macro_halo
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch $regfile_pitch -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen
