# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
load_database 2_3_pdn.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock  $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density

write_db $results/3_1_global_place.odb
