# Snook-CP scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set core_path $::env(CORE_PATH)

proc output_pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    flow_fail "no instance $inst_name"
  }
  return [[$inst findITerm $pin] getNet]
}

# Follow a clock net back through gates and buffers to its mux
proc clock_root {net roots} {
  while {$net ni $roots} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return NULL
    }
    set net $next
  }
  return $net
}

# Sort the top's flops by clock tree
set ::top_clock [output_pin_net ${core_path}u_test_clocking.u_mux_top.u_cell X]
set top_clock $::top_clock
set ring_clock [output_pin_net ${core_path}u_test_clocking.u_mux_ring.u_cell X]
set core_flops {}
set ring_flops {}
set resets {}
foreach flop [scan_flops] {
  set root [clock_root [pin_net $flop CLK] [list $top_clock $ring_clock]]
  if {$root eq $top_clock} {
    lappend core_flops $flop
    dict incr resets [pin_net $flop RESET_B]
  } elseif {$root eq $ring_clock} {
    lappend ring_flops $flop
  } else {
    flow_fail "flop [$flop getName] is on neither the core nor the ring clock"
  }
}
puts "Top flops: [llength $core_flops] on the core clock, [llength $ring_flops] on the ring clock"
set ::core_reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $resets] 0]
set ::enable_net [[$block findBTerm scan_en] getNet]

# Start the chains at the middle of the south ports
set xs {}
foreach term [$block getBTerms] {
  if {[string match scan_* [$term getName]]} {
    set box [[lindex [$term getBPins] 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set origin [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [[$block getCoreArea] yMin]]

proc make_cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    flow_fail "could not create $name"
  }
  return $inst
}

proc make_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Find slots for the chains' own cells in every other row of the channel
# between the south partitions, from its south end up. The rows between are
# left to the nets that climb the channel from the south ports.
set west_edge [[[$block findInst ${core_path}g_bank.u_bank2] getBBox] xMax]
set east_edge [[[$block findInst ${core_path}g_bank.u_bank3] getBBox] xMin]
set slots {}
set channel_row 0
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
  set box [$row getBBox]
  if {[$box xMin] >= $west_edge && [$box xMax] <= $east_edge} {
    if {$channel_row % 2 == 0} {
      lappend slots [list [$box xMin] [$box yMin] [$row getOrient]]
    }
    incr channel_row
  }
}
if {[llength $slots] < 40} {
  flow_fail "the channel has [llength $slots] rows, too few for the chains' own cells"
}

proc fix_cell {inst slot offset} {
  lassign $slot x y orient
  $inst setOrient $orient
  $inst setLocation [expr {$x + $offset}] $y
  $inst setPlacementStatus FIRM
}

# A register on the core clock that holds its bit in capture by taking its own
# output on D. The nets it shares are global, because the flow sources this
# file inside a procedure.
proc make_scan_register {name} {
  set flop [make_cell $::scan_flop_master $name]
  set output [make_net ${name}_q]
  connect_pin $flop D $output
  connect_pin $flop Q $output
  connect_pin $flop CLK $::top_clock
  connect_pin $flop SCE $::enable_net
  connect_pin $flop RESET_B $::core_reset
  return $flop
}

# A lockup latch open while the given clock is low, with its reset tied off
proc make_lockup {name clock} {
  set lockup [make_cell $::scan_lockup_master $name]
  set tie [make_cell sg13g2_tiehi ${name}_tie]
  set high [make_net ${name}_high]
  connect_pin $tie L_HI $high
  connect_pin $lockup GATE_N $clock
  connect_pin $lockup RESET_B $high
  return [list $lockup $tie]
}

# Every chain starts and ends at a top register on the core clock, fixed by
# the south ports, so that the scan ports are timed against the top group.
set heads {}
set tails {}
set slot 0
for {set chain 0} {$chain < 20} {incr chain} {
  set head [make_scan_register scan_head_$chain]
  set tail [make_scan_register scan_tail_$chain]
  fix_cell $head [lindex $slots $slot] 0
  fix_cell $tail [lindex $slots [expr {$slot + 1}]] 0
  incr slot 2
  lappend heads $head
  lappend tails $tail
}

# Partition chains 4 to 19. A lockup latch after the head register holds its
# bit while the later bank clock edge arrives.
set partition_chains {}
for {set bank 0} {$bank < 4} {incr bank} {
  set partition [$block findInst ${core_path}g_bank.u_bank$bank]
  for {set lane 0} {$lane < 4} {incr lane} {
    set chain [expr {4 * $bank + 4 + $lane}]
    set head [lindex $heads $chain]
    set tail [lindex $tails $chain]
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set bank_in [$partition findITerm "scan_in\[$lane\]"]
    set bank_out [$partition findITerm "scan_out\[$lane\]"]
    $bank_in disconnect

    lassign [make_lockup scan_lockup_$chain $top_clock] lockup tie
    set head_width [[$head getMaster] getWidth]
    fix_cell $lockup [lindex $slots [expr {2 * $chain}]] $head_width
    fix_cell $tie [lindex $slots [expr {2 * $chain}]] [expr {$head_width + [[$lockup getMaster] getWidth]}]

    connect_pin $head SCD $in_net
    connect_pin $lockup D [pin_net $head Q]
    set lockup_q [make_net scan_lockup_${chain}_q]
    connect_pin $lockup Q $lockup_q
    $bank_in connect $lockup_q
    set bank_q [make_net scan_bank_${chain}_out]
    $bank_out connect $bank_q
    connect_pin $tail SCD $bank_q

    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    release_port_net $old_net
    if {[$old_net getITermCount] == 0 && [$old_net getBTermCount] == 0} {
      odb::dbNet_destroy $old_net
    }
    $out_term connect [pin_net $tail Q]

    lappend partition_chains [list \
      [scan_element $head] \
      [scan_element $lockup] \
      [list [$partition getName] [[$partition getMaster] getName] "scan_in\[$lane\]" "scan_out\[$lane\]"] \
      [scan_element $tail]]
  }
}

# Top chains 0 to 3, balanced. The ring registers sit where chain 0 turns
# back, between two lockup latches, each on the clock of the register before it.
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
set sizes [balanced_sizes $total $chain_count]
set core_sizes [lreplace $sizes 0 0 [expr {[lindex $sizes 0] - [llength $ring_flops]}]]
set band [um_to_dbu 60]
set top_chains [scan_order $core_flops $core_sizes $origin $band]
set ring_chain [lindex [scan_order $ring_flops [list [llength $ring_flops]] $origin $band] 0]

set walk [lindex $top_chains 0]
set turn [expr {[llength $walk] / 2}]
set out_half [lrange $walk 0 [expr {$turn - 1}]]
set back_half [lrange $walk $turn end]
lassign [make_lockup scan_lockup_to_ring [pin_net [lindex $out_half end] CLK]] to_ring to_ring_tie
lassign [make_lockup scan_lockup_to_core [pin_net [lindex $ring_chain end] CLK]] to_core to_core_tie
foreach {inst near} [list $to_ring [lindex $out_half end] $to_ring_tie [lindex $out_half end] \
                          $to_core [lindex $ring_chain end] $to_core_tie [lindex $ring_chain end]] {
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
}
lset top_chains 0 [concat $out_half [list $to_ring] $ring_chain [list $to_core] $back_half]

set elements {}
set lengths {}
set in_ports {}
set out_ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [concat [list [lindex $heads $chain]] [lindex $top_chains $chain] [list [lindex $tails $chain]]]
  scan_connect $members "scan_in\[$chain\]" "scan_out\[$chain\]"
  lappend elements [lmap inst $members {scan_element $inst}]
  lappend lengths [llength [lsearch -all -inline -not -regexp [lmap inst $members {$inst getName}] {^scan_lockup}]]
  lappend in_ports "scan_in\[$chain\]"
  lappend out_ports "scan_out\[$chain\]"
}
report_chain_balance $lengths

# Write every chain, the partitions' as their top segments
for {set chain 4} {$chain < 20} {incr chain} {
  lappend in_ports "scan_in\[$chain\]"
  lappend out_ports "scan_out\[$chain\]"
}
write_scan_handoff [concat $elements $partition_chains] $in_ports $out_ports $::env(WORK_HOME)/scan

# Fix the clock muxes and stagger lines in the channel rows above the chains'
# registers
source $::env(FLOW_LEVEL_DIR)/stagger_lines.tcl
