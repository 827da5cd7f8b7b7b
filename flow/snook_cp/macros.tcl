# Snook-CP partition and SRAM placement

source $::env(FLOW_COMMON_DIR)/library.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set west [dbu_to_um [$core xMin]]
set east [dbu_to_um [$core xMax]]
set south [dbu_to_um [$core yMin]]
set north [dbu_to_um [$core yMax]]

proc place_at {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "no instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "$name at $x $y $orient"
  return $inst
}

# Find a macro and its outline
proc macro_size {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "no instance $name"
  }
  set master [$inst getMaster]
  return [list [dbu_to_um [$master getWidth]] [dbu_to_um [$master getHeight]]]
}

# Partitions in the corners, turned so that each pin group faces the centre
set core_path $::env(CORE_PATH)
lassign [macro_size ${core_path}g_bank.u_bank0] width height
set east_x [expr {$east - $width}]
set north_y [expr {$north - $height}]
place_at ${core_path}g_bank.u_bank0 $west $north_y R0
place_at ${core_path}g_bank.u_bank1 $east_x $north_y MY
place_at ${core_path}g_bank.u_bank2 $west $south MX
place_at ${core_path}g_bank.u_bank3 $east_x $south R180

# SRAMs sit on the band's edges with their pins toward its centre line. The
# ingress SRAM takes the west end of the north edge and the output merge's
# pair the east end, which keeps the middle of the band clear for the crossbar.
# The north SRAMs line up on their pin edges below the taller one, because
# their read registers are fixed in the row below the pins before the rows
# are cut, and a row that holds cells is not cut where it crosses an SRAM.
set ingress ${core_path}u_ingress.u_buffer.g_sram.u_sram.u_macro
set merge_high ${core_path}u_output_merge.u_buffer_high.u_macro
set merge_low ${core_path}u_output_merge.u_buffer_low.u_macro
set halo $::env(SRAM_HALO)
set band_south [expr {$south + $height}]
set band_north [expr {$north - $height}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [dbu_to_um [$site getHeight]]
set site_width [dbu_to_um [$site getWidth]]
lassign [macro_size $ingress] ingress_width ingress_height
lassign [macro_size $merge_high] high_width high_height
lassign [macro_size $merge_low] low_width low_height

proc grid_below {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step) * $step}]
}

set west_x [expr {$west + ceil($::env(SRAM_END_MARGIN) / $site_width) * $site_width}]
set top_y [grid_below [expr {$band_north - $halo - max($ingress_height, $high_height)}] $south $row_height]
set bottom_y [expr {$south + ceil(($band_south + $halo - $south) / $row_height) * $row_height}]
set srams [list \
  [place_at $ingress $west_x $top_y R0] \
  [place_at $merge_high [grid_below [expr {$east - $::env(SRAM_END_MARGIN) - $high_width}] $west $site_width] $top_y R0] \
  [place_at $merge_low [grid_below [expr {$east - $::env(SRAM_END_MARGIN) - $low_width}] $west $site_width] \
    $bottom_y MX]]

# Keep cells a halo away from the SRAMs' edges
foreach inst $srams {
  block_around $inst $halo
}

# Keep logic out of the channels, which carry the south ports' nets and hold
# the chains' registers and the stagger lines, and thin it out at both mouths
# of the south channel, where its nets turn into the band beside the
# partitions' pin groups. Repair buffers may still go into the channels.
set channel_west [expr {$west + $width}]
set fixed_top [expr {$south + $::env(CHANNEL_FIXED_ROWS) * $row_height}]
create_blockage -region [list $channel_west $fixed_top $east_x $band_south] -max_density $::env(CHANNEL_DENSITY)
create_blockage -region [list $channel_west $band_north $east_x $north] -max_density $::env(CHANNEL_DENSITY)
lassign $::env(CHANNEL_MOUTH) mouth_width mouth_depth mouth_density
set channel_middle [expr {($channel_west + $east_x) / 2}]
set mouth_west [expr {$channel_middle - $mouth_width / 2}]
set mouth_east [expr {$channel_middle + $mouth_width / 2}]
create_blockage -region [list $mouth_west $band_south $mouth_east [expr {$band_south + $mouth_depth}]] \
  -max_density $mouth_density
create_blockage -region [list $mouth_west [expr {$band_north - $mouth_depth}] $mouth_east $band_north] \
  -max_density $mouth_density

# Thin the logic where the channel's line crosses the band as well. The
# line's nets turn into the band at its edges, where the band's layer
# adjustments start, and the cells there need the same tracks for access.
set line_half [expr {($east_x - $channel_west) / 2 + 2 * $::env(CHANNEL_LINE_MARGIN)}]
create_blockage -region [list [expr {$channel_middle - $line_half}] [expr {$band_south + $mouth_depth}] \
  [expr {$channel_middle + $line_half}] [expr {$band_north - $mouth_depth}]] -max_density $mouth_density
puts "Channels held to $::env(CHANNEL_DENSITY)% and their mouths to $mouth_density% over $mouth_width x $mouth_depth um"
