# Snook-CP antenna cells at the partitions

source $::env(FLOW_COMMON_DIR)/library.tcl

# The partition's abstract states no antenna values, so the router cannot see
# the charge that a long top wire from a partition output puts on a top gate.
# A diode goes beside every top gate that a partition output drives. The
# partition puts its own diode by each of its input pins.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(PARTITION_DIODE_CELL)]
if {$diode_master eq "NULL"} {
  flow_fail "no antenna cell $::env(PARTITION_DIODE_CELL)"
}

proc add_diode {master net x y} {
  set block [ord::get_db_block]
  set name "partition_diode_$::diode_count"
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diode_count
}

set ::diode_count 0
set bank [$block findInst "$::env(CORE_PATH)g_bank.u_bank0"]
if {$bank eq "NULL"} {
  flow_fail "no partition $::env(CORE_PATH)g_bank.u_bank0"
}
foreach partition [block_macros] {
  if {[$partition getMaster] ne [$bank getMaster]} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {[$load isInputSignal] && [[$gate getMaster] getType] eq "CORE"} {
        lassign [$gate getLocation] x y
        add_diode $diode_master $net $x $y
      }
    }
  }
}
puts "Partition antenna cells: $::diode_count"

# Tie the new cells to the supplies and legalize them beside their pins
global_connect
detailed_placement
check_placement_legal

# Open the channels to the router
source $::env(FLOW_LEVEL_DIR)/routing_layers.tcl
