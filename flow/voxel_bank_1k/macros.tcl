# Voxel bank SRAM placement, 1024-word lanes

source $::env(FLOW_COMMON_DIR)/library.tcl

# The four SRAMs stand in two rows of two at the north-west (outer) corner of
# the core, lanes 0 and 1 to the west and lanes 2 and 3 to the east, all in R0
# with their pins down. Lanes 0 and 2 sit on the core's top row over one pin
# channel, open to the east, and lanes 1 and 3 stand below it with their pins
# toward the logic, which lies in an L along the east and south sides. The
# south-east corner is left to the pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [dbu_to_um [$site getHeight]]
set site_width [dbu_to_um [$site getWidth]]
set halo $::env(MACRO_ROW_HALO)

set macros [block_macros]
if {[llength $macros] != 4} {
  flow_fail "expected 4 SRAMs, found [llength $macros]"
}
set master [[lindex $macros 0] getMaster]
set width [dbu_to_um [$master getWidth]]
set height [dbu_to_um [$master getHeight]]

set west [dbu_to_um [$core xMin]]
set south [dbu_to_um [$core yMin]]
set north [dbu_to_um [$core yMax]]

# Put the north row on the core's top row
set north_y [expr {$south + floor(($north - $height - $south) / $row_height) * $row_height}]

# Take the south row down by whole rows, enough that the channel holds the
# wanted free rows between the keep-outs
set span_rows [expr {int(ceil(($height + 2 * $halo + $::env(PIN_CHANNEL_ROWS) * $row_height) / $row_height))}]
set south_y [expr {$north_y - $span_rows * $row_height}]
set channel [expr {$span_rows * $row_height - $height}]
if {$south_y - $halo < $south} {
  flow_fail "the two SRAM rows do not fit the core's height"
}

# Set the east column off by the SRAMs' grid halos, on the site grid, so that
# the Metal5 grids of neighbouring SRAMs do not overlap
set east_x [expr {$west + ceil(($width + 2 * $::env(PG_SRAM_HALO)) / $site_width) * $site_width}]

set slots [list \
  [list $west $north_y R0] \
  [list $west $south_y R0] \
  [list $east_x $north_y R0] \
  [list $east_x $south_y R0]]

foreach macro $macros slot $slots {
  lassign $slot x y orient
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient -exact
  $macro setPlacementStatus FIRM
  puts [format "%s at %.2f %.2f %s" [$macro getName] $x $y $orient]
}
puts [format "Pin channel %.2f um high, columns %.2f um apart, SRAMs end %.2f um from the west edge" \
  $channel [expr {$east_x - $west - $width}] [expr {$east_x + $width}]]

# Close the die's west margin and the gap between the columns to routing
# below Metal5, beside both rows, so that the channel's wires leave by its
# mouth. The placer does not see the SRAMs as walls, and the router took
# either passage of a few tracks from the channel to the logic under lanes 1
# and 3 and overflowed it.
set die_west [dbu_to_um [[$block getDieArea] xMin]]
foreach y [list $north_y $south_y] {
  foreach span [list [list $die_west $west] [list [expr {$west + $width}] $east_x]] {
    lassign $span x0 x1
    foreach layer {Metal2 Metal3 Metal4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [um_to_dbu $x0] [um_to_dbu $y] [um_to_dbu $x1] [um_to_dbu [expr {$y + $height}]]
    }
  }
}

# Keep cells a halo away from the SRAMs' edges, in global placement too
foreach macro $macros {
  block_around $macro $halo
}
