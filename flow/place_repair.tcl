source $::env(FLOW_DIR)/fanout_trees.tcl
source $::env(FLOW_DIR)/ties.tcl
