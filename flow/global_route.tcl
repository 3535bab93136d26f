source $::env(FLOW_DIR)/constraints_after_tree.tcl

# LAYER ADJUSTMENTS
# Metal2 carries most pin access, so it is held back hardest, which keeps the detailed router
# out of long repair loops there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

