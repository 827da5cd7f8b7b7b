# After global routing

source $::env(FLOW_COMMON_DIR)/library.tcl

# Repair antennas on the global routes, with a margin on the ratio
repair_antennas -iterations 5 -ratio_margin 30
check_placement_legal
check_antennas -report_file $::env(REPORTS_DIR)/5_global_route_antennas.log

# Judge the routes before detailed routing
estimate_parasitics -global_routing
report_clocked_timing $::env(REPORTS_DIR)/5_global_route_paths.rpt
report_clock_tree_summary $::env(REPORTS_DIR)/5_clock_tree.rpt
