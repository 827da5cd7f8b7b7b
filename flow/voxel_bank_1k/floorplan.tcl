# Voxel bank pins, 1024-word lanes

# The pins group on the south edge at the east (inner) corner, which the four
# copies turn toward the crossbar. From west to east: scan and configuration,
# reset and clock, the update channel, the point channel, and the scan outputs.
set pin_order {
  scan_in* scan_en scan_mode
  cfg_threshold* cfg_w_exposure* cfg_w_hit*
  rst_n clk
  upd_valid upd_op* upd_addr* upd_credit
  frame_sweeping out_credit out_valid out_data*
  scan_out*
}

set block [ord::get_db_block]
set ports {}
foreach pattern $pin_order {
  set matched {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$term getName]] && [$term getName] ni $ports} {
      lappend matched [$term getName]
    }
  }
  lappend ports {*}[lsort -dictionary $matched]
}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni $ports} {
    flow_fail "port [$term getName] has no place in the pin order"
  }
}

# End the group a margin short of the south-east corner, east of the two
# SRAM columns that the macro stage puts at the west edge
set core [$block getCoreArea]
set sram_width [dbu_to_um [[[lindex [block_macros] 0] getMaster] getWidth]]
set columns_east [expr {[dbu_to_um [$core xMin]] + 2 * $sram_width + 2 * $::env(MACRO_ROW_HALO)}]
set die_east [dbu_to_um [[$block getDieArea] xMax]]
set pitch $::env(PIN_PITCH)
set span [expr {$pitch * ([llength $ports] - 1)}]
set site_width [dbu_to_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set x [expr {floor(($die_east - $::env(PIN_CORNER_MARGIN) - $span) / $site_width) * $site_width}]
if {$x < $columns_east + $::env(MACRO_ROW_HALO)} {
  flow_fail "[llength $ports] pins do not fit east of the SRAM columns"
}
foreach port $ports {
  place_pin -pin_name $port -layer $::env(PIN_LAYER) -location [list $x 0] \
    -pin_size {0.20 1.00} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts "Placed [llength $ports] pins on the south edge"
