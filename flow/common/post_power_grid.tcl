# After power grid

source $::env(FLOW_COMMON_DIR)/library.tcl

check_supplies -floorplanning
save_stage_def 2_4_floorplan_pdn
