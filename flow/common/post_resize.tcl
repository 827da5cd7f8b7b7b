# After resizing

source $::env(FLOW_COMMON_DIR)/library.tcl

# Repair setup at placement, ahead of the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

save_stage_def 3_4_place_resized
