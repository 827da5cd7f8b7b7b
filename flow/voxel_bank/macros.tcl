# Voxel bank SRAM placement

source $::env(FLOW_COMMON_DIR)/library.tcl

# Two SRAMs sit at the outer (north) edge with their pins down and two at the
# inner (south) edge mirrored with their pins up, so that all four face the
# logic band between them. Both rows start at the west edge of the core,
# which leaves the south-east corner free for the pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [dbu_to_um [$site getHeight]]
set site_width [dbu_to_um [$site getWidth]]

set macros [block_macros]
if {[llength $macros] != 4} {
  flow_fail "expected 4 SRAMs, found [llength $macros]"
}
set master [[lindex $macros 0] getMaster]
set width [dbu_to_um [$master getWidth]]
set height [dbu_to_um [$master getHeight]]

set west [dbu_to_um [$core xMin]]
set south [dbu_to_um [$core yMin]]
set north_top [dbu_to_um [$core yMax]]
set north_y [expr {$south + floor(($north_top - $height - $south) / $row_height) * $row_height}]
set east_x [expr {$west + ceil(($width + $::env(MACRO_GAP)) / $site_width) * $site_width}]

# Lanes 0 and 1 go north, 2 and 3 south, west to east
set slots [list \
  [list $west $north_y R0] \
  [list $east_x $north_y R0] \
  [list $west $south MX] \
  [list $east_x $south MX]]

foreach macro $macros slot $slots {
  lassign $slot x y orient
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient -exact
  $macro setPlacementStatus FIRM
  puts "[$macro getName] at $x $y $orient"
}


# Keep cells a halo away from the SRAMs' edges, in global placement too
foreach macro $macros {
  block_around $macro $::env(MACRO_ROW_HALO)
}
