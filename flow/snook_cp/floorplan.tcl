# Snook-CP pins

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set bank [$block findInst "$::env(CORE_PATH)g_bank.u_bank0"]
if {$bank eq "NULL"} {
  flow_fail "no partition $::env(CORE_PATH)g_bank.u_bank0"
}
set partition [$bank getMaster]
set band_south [expr {[dbu_to_um [$core yMin]] + [dbu_to_um [$partition getHeight]]}]
set band_north [expr {[dbu_to_um [$core yMax]] - [dbu_to_um [$partition getHeight]]}]
set band_middle [expr {($band_south + $band_north) / 2}]
set die_west [dbu_to_um [$die xMin]]
set die_east [dbu_to_um [$die xMax]]
set die_middle [expr {($die_west + $die_east) / 2}]

# Expand patterns to port names, in order
proc ports_in_order {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]] && [$term getName] ni $ports} {
        lappend matched [$term getName]
      }
    }
    lappend ports {*}[lsort -dictionary $matched]
  }
  return $ports
}

# Place ports in a row along one edge, the port named centre at middle
proc place_edge_pins {ports layer edge middle pitch centre} {
  set anchor [lsearch -exact $ports $centre]
  if {$anchor < 0} {
    set anchor [expr {[llength $ports] / 2}]
  }
  set index 0
  foreach port $ports {
    set along [expr {$middle + ($index - $anchor) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list [dbu_to_um [[[ord::get_db_block] getDieArea] xMax]] $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Put the bus on the band's centre line at the west edge, detections above
set west [ports_in_order {det_tdata* det_tvalid det_tready pass_in*}]
place_edge_pins [lreverse $west] Metal3 west $band_middle $::env(PIN_PITCH_SIDE) "pass_in\[72\]"

# Put the bus on the centre line at the east edge, points above
set east [ports_in_order {pnt_tdata* pnt_tvalid pnt_tlast pnt_tready pass_out*}]
place_edge_pins [lreverse $east] Metal3 east $band_middle $::env(PIN_PITCH_SIDE) "pass_out\[72\]"

# Put the ring and scan ports either side of the clock and reset, which sit at
# the die's centre line under the channel between the south partitions
set south [ports_in_order {ring_in* ring_rst_n ring_clk ring_out* scan_in* rst_n clk scan_clk scan_en scan_mode scan_out*}]
place_edge_pins $south Metal4 south $die_middle $::env(PIN_PITCH_SOUTH) clk

# Every port must have a side
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni [concat $west $east $south]} {
    flow_fail "port [$term getName] has no side"
  }
}
puts "Placed [llength $west] pins west, [llength $east] east and [llength $south] south"
