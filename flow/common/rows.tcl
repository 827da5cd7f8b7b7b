# Placement rows

source $::env(FLOW_COMMON_DIR)/library.tcl

# Cut rows around the macros
cut_rows -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

save_stage_def 2_3_floorplan_tapcell
