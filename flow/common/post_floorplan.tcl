# After floorplan

source $::env(FLOW_COMMON_DIR)/library.tcl
source $::env(FLOW_COMMON_DIR)/scan.tcl

# Check the project's constraints as written
check_constraints_file $::env(FLOW_SDC_FILE)

# Place pins and keep-outs of this level
source $::env(FLOW_LEVEL_DIR)/floorplan.tcl

# Swap flops for scan flops while there is no power grid yet
scan_swap_flops scan_en

save_stage_def 2_1_floorplan
