# After detailed placement

source $::env(FLOW_COMMON_DIR)/library.tcl

check_placement_legal
check_constraints_cover
report_placed_timing $::env(REPORTS_DIR)/3_placed_paths.rpt
save_stage_def 3_5_place_dp
