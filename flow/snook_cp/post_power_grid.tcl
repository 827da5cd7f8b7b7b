# After the top's power grid

# Turn TopMetal2 back to its preferred direction now that its straps are drawn
[[ord::get_db_tech] findLayer TopMetal2] setDirection HORIZONTAL

source $::env(FLOW_COMMON_DIR)/post_power_grid.tcl
