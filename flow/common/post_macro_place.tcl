# After macro placement

source $::env(FLOW_COMMON_DIR)/library.tcl
source $::env(FLOW_COMMON_DIR)/read_registers.tcl

check_macros_legal

# Stand each SRAM's read-data registers at its read-data pins, fixed, ahead
# of global placement, with their data nets dont_touch for the repairs
place_read_registers

save_stage_def 2_2_floorplan_macro
