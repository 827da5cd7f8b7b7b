# After the clock tree

source $::env(FLOW_COMMON_DIR)/library.tcl

# Read the constraints again with the tree built, so that the port delays
# count from the registers' mean clock arrival rather than the clock port
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree_summary $::env(REPORTS_DIR)/4_clock_tree.rpt

# Repair setup, then hold at both corners
repair_timing_helper
detailed_placement
check_placement_legal

report_clocked_timing $::env(REPORTS_DIR)/4_cts_paths.rpt
save_stage_def 4_1_cts
