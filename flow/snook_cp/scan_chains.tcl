# Snook-CP scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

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
set top_clock [output_pin_net u_test_clocking.u_mux_top.u_cell X]
set ring_clock [output_pin_net u_test_clocking.u_mux_ring.u_cell X]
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
set core_reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $resets] 0]
set enable_net [[$block findBTerm scan_en] getNet]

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

# Find slots for the partition chains' own cells in the channel between the
# south partitions, from its south end up
set west_edge [[[$block findInst u_bank2] getBBox] xMax]
set east_edge [[[$block findInst u_bank3] getBBox] xMin]
set slots {}
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
  set box [$row getBBox]
  if {[$box xMin] >= $west_edge && [$box xMax] <= $east_edge} {
    lappend slots [list [$box xMin] [$box yMin] [$row getOrient]]
  }
}
if {[llength $slots] < 32} {
  flow_fail "the channel has [llength $slots] rows, too few for the partition chains' cells"
}

proc fix_cell {inst slot offset} {
  lassign $slot x y orient
  $inst setOrient $orient
  $inst setLocation [expr {$x + $offset}] $y
  $inst setPlacementStatus FIRM
}

# Partition chains 4 to 19. Each starts and ends at a top register on the
# core clock by the south ports, and a lockup latch after the first register
# holds its bit while the later bank clock edge arrives.
set partition_chains {}
set slot 0
for {set bank 0} {$bank < 4} {incr bank} {
  set partition [$block findInst u_bank$bank]
  for {set lane 0} {$lane < 4} {incr lane} {
    set chain [expr {4 * $bank + 4 + $lane}]
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set bank_in [$partition findITerm "scan_in\[$lane\]"]
    set bank_out [$partition findITerm "scan_out\[$lane\]"]
    $bank_in disconnect

    set head [make_cell $::scan_flop_master scan_head_$chain]
    set lockup [make_cell $::scan_lockup_master scan_lockup_$chain]
    set tie [make_cell sg13g2_tiehi scan_tie_$chain]
    set tail [make_cell $::scan_flop_master scan_tail_$chain]

    set head_q [make_net scan_head_${chain}_q]
    set lockup_q [make_net scan_lockup_${chain}_q]
    set tie_high [make_net scan_tie_${chain}_high]
    set bank_q [make_net scan_bank_${chain}_out]
    set tail_q [make_net scan_tail_${chain}_q]

    # Let each register hold its bit in capture by taking its own output on D
    foreach {flop scan_input output} [list $head [$in_term getNet] $head_q $tail $bank_q $tail_q] {
      connect_pin $flop SCD $scan_input
      connect_pin $flop D $output
      connect_pin $flop Q $output
      connect_pin $flop CLK $top_clock
      connect_pin $flop SCE $enable_net
      connect_pin $flop RESET_B $core_reset
    }
    connect_pin $tie L_HI $tie_high
    connect_pin $lockup D $head_q
    connect_pin $lockup GATE_N $top_clock
    connect_pin $lockup RESET_B $tie_high
    connect_pin $lockup Q $lockup_q
    $bank_in connect $lockup_q
    $bank_out connect $bank_q

    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    release_port_net $old_net
    if {[$old_net getITermCount] == 0 && [$old_net getBTermCount] == 0} {
      odb::dbNet_destroy $old_net
    }
    $out_term connect $tail_q

    set head_width [[$head getMaster] getWidth]
    set lockup_width [[$lockup getMaster] getWidth]
    fix_cell $head [lindex $slots $slot] 0
    fix_cell $lockup [lindex $slots $slot] $head_width
    fix_cell $tie [lindex $slots $slot] [expr {$head_width + $lockup_width}]
    fix_cell $tail [lindex $slots [expr {$slot + 1}]] 0
    incr slot 2

    lappend partition_chains [list \
      [scan_element $head] \
      [list [$lockup getName] $::scan_lockup_master D Q] \
      [list u_bank$bank voxel_bank "scan_in\[$lane\]" "scan_out\[$lane\]"] \
      [scan_element $tail]]
  }
}

# Top chains 0 to 3, balanced. The ring registers close chain 0 behind a
# lockup latch on the clock of the core register before it.
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
set sizes [balanced_sizes $total $chain_count]
set core_sizes [lreplace $sizes 0 0 [expr {[lindex $sizes 0] - [llength $ring_flops]}]]
set band [um_to_dbu 60]
set top_chains [scan_order $core_flops $core_sizes $origin $band]
set ring_chain [lindex [scan_order $ring_flops [list [llength $ring_flops]] $origin $band] 0]
set last_core [lindex $top_chains 0 end]
set lockup [make_cell $::scan_lockup_master scan_lockup_ring]
set tie [make_cell sg13g2_tiehi scan_tie_ring]
set tie_high [make_net scan_tie_ring_high]
connect_pin $tie L_HI $tie_high
connect_pin $lockup GATE_N [pin_net $last_core CLK]
connect_pin $lockup RESET_B $tie_high
foreach inst [list $lockup $tie] {
  $inst setLocation {*}[$last_core getLocation]
  $inst setPlacementStatus PLACED
}
lset top_chains 0 [concat [lindex $top_chains 0] [list $lockup] $ring_chain]

set elements {}
set lengths {}
set in_ports {}
set out_ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $top_chains $chain]
  scan_connect $members "scan_in\[$chain\]" "scan_out\[$chain\]"
  lappend elements [lmap inst $members {scan_element $inst}]
  lappend lengths [llength [lsearch -all -inline -not -exact $members $lockup]]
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
