source $::env(FLOW_DIR)/constraints_after_tree.tcl

# REPAIR
# Setup and hold are repaired at both corners on the flow constraints, which leave the test pins
# free, so hold between the three trees in shift is repaired too.
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# VIEWS
# The clock check reads the tree from these, ahead of routing.
write_def $::env(RESULTS_DIR)/4_cts.def
estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/4_cts.spef
