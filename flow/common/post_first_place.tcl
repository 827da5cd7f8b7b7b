# After the first global placement

source $::env(FLOW_COMMON_DIR)/library.tcl
source $::env(FLOW_COMMON_DIR)/scan.tcl

# Place once if the stage skipped it because every pin was placed
if {[all_pins_placed]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Stitch the chains by location
source $::env(FLOW_LEVEL_DIR)/scan_chains.tcl

check_constraints_cover
save_stage_def 3_1_place_gp_skip_io
