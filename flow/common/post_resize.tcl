# After resizing

source $::env(FLOW_COMMON_DIR)/library.tcl

save_stage_def 3_4_place_resized
