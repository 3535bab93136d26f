source $::env(FLOW_DIR)/constraints_after_tree.tcl

# LAYER ADJUSTMENTS
# Metal2 carries most pin access, so it is held back hardest, which keeps the detailed router
# out of long repair loops there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SETUP REPAIR
# The stage's repair takes the layout tool's own arguments for it, which keep it to failing paths.
rename repair_timing_helper stage_repair_timing_helper
proc repair_timing_helper {args} {
    stage_repair_timing_helper {*}$args {*}$::env(GRT_SETUP_TOOL_ARGS)
}
