# Voxel bank power grid, 1024-word lanes

source $::env(FLOW_COMMON_DIR)/library.tcl
source $::env(FLOW_COMMON_DIR)/power.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps, which are also the partition's supply pins.
# The strap pattern is symmetric about the vertical centre line, so that
# every mirrored copy lands under the same TopMetal2 straps at the top.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_symmetric_straps core TopMetal1 $::env(PG_STRAP_WIDTH) $::env(PG_STRAP_PITCH) $::env(PG_STRAP_EDGE)

# Narrow the rails' via stacks to a few cuts across, since a stack as wide as
# its strap closes every Metal2 and Metal4 track under it, and the pin
# channel's mouth lies under a pair of straps
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(PG_RAIL_VIA_COLUMNS)

# Metal5 straps across the SRAMs' Metal4 supply pins, tied up to TopMetal1
set sram_masters [lsort -unique [lmap macro [block_macros] {[$macro getMaster] getName}]]
define_pdn_grid -name sram -macro -cells $sram_masters -halo $::env(PG_SRAM_HALO) \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PG_SRAM_STRAP_WIDTH) \
  -pitch $::env(PG_SRAM_STRAP_PITCH) -offset $::env(PG_SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
