# ============================================================================
# pdn.tcl : deagg_top power grid, M1 to M9
# ============================================================================

# The top's own rows get rails on M1 and M2 and M5 and M6 straps like the
# partitions. M7 straps run over the whole die and land on the partitions'
# M6 supply pins, M8 and M9 spread the supply from the bumps on M9.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $upper_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch $upper_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch $upper_pitch -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays break the V6 and V8 spacing rules, so these
# two connects get their own cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 straps are the supply pins, met by the M7 straps.
define_pdn_grid -name partitions -macro -cells {deagg_slice deagg_resequencer} \
    -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
