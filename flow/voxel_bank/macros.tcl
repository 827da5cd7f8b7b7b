# Voxel bank SRAM placement

source $::env(FLOW_COMMON_DIR)/library.tcl

# The four SRAMs stand in one column at the west (outer) edge of the core, in
# two facing pairs. From the north: lane 0 in R0 with its pins down, the pin
# channel of lanes 0 and 1, lane 1 in MX with its pins up, then lanes 2 and 3
# the same way. Lanes 1 and 2 stand back to back. The logic band runs along
# the east side, and the south-east corner is left to the pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [dbu_to_um [$site getHeight]]

set macros [block_macros]
if {[llength $macros] != 4} {
  flow_fail "expected 4 SRAMs, found [llength $macros]"
}
set height [dbu_to_um [[[lindex $macros 0] getMaster] getHeight]]

set west [dbu_to_um [$core xMin]]
set south [dbu_to_um [$core yMin]]
set north [dbu_to_um [$core yMax]]

# Put the outer SRAMs on the core's north and south rows
set top_y [expr {$south + floor(($north - $height - $south) / $row_height) * $row_height}]
set bottom_y $south

# Give both channels the same whole number of rows from the outer SRAMs'
# bodies, as many as still leave the middle pair apart
set rows [expr {int(floor(($top_y - $bottom_y - $height) / (2 * $row_height)))}]
set middle_south [expr {$bottom_y + $rows * $row_height}]
set middle_north [expr {$top_y - $rows * $row_height}]
set back_gap [expr {$middle_north - $middle_south - $height}]
if {$back_gap < 0} {
  flow_fail "the SRAM column does not fit the core's height"
}
set channel [expr {$rows * $row_height - $height}]

set slots [list \
  [list $west $top_y R0] \
  [list $west $middle_north MX] \
  [list $west $middle_south R0] \
  [list $west $bottom_y MX]]

foreach macro $macros slot $slots {
  lassign $slot x y orient
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient -exact
  $macro setPlacementStatus FIRM
  puts "[$macro getName] at $x $y $orient"
}
puts [format "Pin channels %.2f um high, lanes 1 and 2 %.2f um apart" $channel $back_gap]

# Keep cells a halo away from the SRAMs' edges, in global placement too
foreach macro $macros {
  block_around $macro $::env(MACRO_ROW_HALO)
}
