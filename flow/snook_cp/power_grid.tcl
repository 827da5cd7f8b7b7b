# Snook-CP power grid

source $::env(FLOW_COMMON_DIR)/library.tcl
source $::env(FLOW_COMMON_DIR)/power.tcl

# Supply nets of cells, SRAMs and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# North-edge bars in the moat, one for each rail, on TopMetal1 under the
# TopMetal2 straps. The chip grid feeds each bar at five points.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_east [dbu_to_um [$die xMax]]
set die_north [dbu_to_um [$die yMax]]
set bar $::env(PG_BAR_WIDTH)
set gap 2.0
set vdd_top [expr {$die_north - $gap}]
set vss_top [expr {$vdd_top - $bar - $gap}]
add_supply_bar VDD TopMetal1 $gap [expr {$vdd_top - $bar}] [expr {$die_east - $gap}] $vdd_top
add_supply_bar VSS TopMetal1 $gap [expr {$vss_top - $bar}] [expr {$die_east - $gap}] $vss_top
if {$vss_top - $bar < [dbu_to_um [$core yMax]]} {
  flow_fail "the supply bars do not fit in the north moat"
}

# TopMetal2 straps run north to south over the whole die, each over a
# TopMetal1 strap of the same net in the band and in the partitions. pdngen
# draws straps only in a layer's preferred direction, so TopMetal2 is turned
# vertical here and turned back once the grid is built.
[[ord::get_db_tech] findLayer TopMetal2] setDirection VERTICAL

# Rails and straps over the band and channels, with TopMetal2 as the pins.
# The lattice puts a strap pair at every pitch, but the channel between the
# west and east partitions gets a narrow pair of its own instead of the one
# lattice strap that falls in it, so that the channel's rails reach both nets.
set pitch $::env(PG_STRAP_PITCH)
set die_width [dbu_to_um [$die dx]]
set core_west [dbu_to_um [$core xMin]]
set lattice_start [symmetric_strap_start $die_width $pitch $::env(PG_STRAP_EDGE)]
set bank [$block findInst "$::env(CORE_PATH)g_bank.u_bank0"]
if {$bank eq "NULL"} {
  flow_fail "no partition $::env(CORE_PATH)g_bank.u_bank0"
}
set partition [$bank getMaster]
set channel_west [expr {$core_west + [dbu_to_um [$partition getWidth]]}]
set channel_east [expr {$die_width - $channel_west}]
set channel_middle [expr {($channel_west + $channel_east) / 2.0}]
set channel_offset $::env(PG_CHANNEL_STRAP_OFFSET)

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Lattice straps outside the channel
set lattice {}
for {set x $lattice_start} {$x < $die_width - $lattice_start + 1.0} {set x [expr {$x + $pitch / 2.0}]} {
  set net [expr {[llength $lattice] % 2 == 0 ? "VDD" : "VSS"}]
  if {$x < $channel_west || $x > $channel_east} {
    add_strap core TopMetal1 $net $x $::env(PG_STRAP_WIDTH)
    add_strap core TopMetal2 $net $x $::env(PG_TOP_STRAP_WIDTH)
  }
  lappend lattice $x
}

# Channel pair, each net under a TopMetal2 strap of its own. The TopMetal2
# pair is as wide as the lattice straps either side allow, since it carries
# all the current of the south channel's clock roots from the north bars.
set top_offset $::env(PG_CHANNEL_TOP_STRAP_OFFSET)
foreach {net sign} {VDD -1 VSS 1} {
  add_strap core TopMetal1 $net [expr {$channel_middle + $sign * $channel_offset}] $::env(PG_CHANNEL_STRAP_WIDTH)
  add_strap core TopMetal2 $net [expr {$channel_middle + $sign * $top_offset}] $::env(PG_CHANNEL_TOP_STRAP_WIDTH)
}
puts "Straps on [llength $lattice] lattice places from $lattice_start um, channel pair at\
  [expr {$channel_middle - $channel_offset}] and [expr {$channel_middle + $channel_offset}] um"

# Narrow the rails' via stacks to a few cuts across, since a stack as wide as
# its strap closes every Metal2 and Metal4 track under it
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(PG_RAIL_VIA_COLUMNS)
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the bars to the straps
define_pdn_grid -name bars -existing
add_pdn_connect -grid bars -layers {TopMetal1 TopMetal2}

# Partitions bring their own TopMetal1 straps as supply pins
define_pdn_grid -name partitions -macro -cells [list [$partition getName]] -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Metal5 straps across the SRAMs' Metal4 supply pins, on every kind of SRAM
# that the top holds
set srams {}
foreach inst [block_macros] {
  set master [$inst getMaster]
  if {$master ne $partition && [$master getName] ni $srams} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort $srams] -halo $::env(PG_SRAM_HALO) \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PG_SRAM_STRAP_WIDTH) \
  -pitch $::env(PG_SRAM_STRAP_PITCH) -offset $::env(PG_SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
