# After macro placement

source $::env(FLOW_COMMON_DIR)/library.tcl

check_macros_legal
save_stage_def 2_2_floorplan_macro
