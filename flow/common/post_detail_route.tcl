# After detailed routing

source $::env(FLOW_COMMON_DIR)/library.tcl
source $::env(FLOW_COMMON_DIR)/decap.tcl
source $::env(FLOW_COMMON_DIR)/routed_repair.tcl
