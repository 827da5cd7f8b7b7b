# After the clock tree

source $::env(FLOW_LEVEL_DIR)/post_cts_top.tcl
source $::env(FLOW_LEVEL_DIR)/reset_branch.tcl
source $::env(FLOW_COMMON_DIR)/post_cts.tcl
