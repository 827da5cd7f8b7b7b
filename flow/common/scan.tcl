# Scan insertion

set ::scan_flop_master sg13g2_sdfrbpq_1
set ::scan_lockup_master sg13g2_dllrq_1

proc is_plain_flop {master} {
  return [regexp {^sg13g2_dfrbpq?_[0-9]+$} [$master getName]]
}

proc is_scan_flop {master} {
  return [regexp {^sg13g2_sdfrbpq?_[0-9]+$} [$master getName]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc connect_pin {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

# Replace every plain flop by its scan twin, with the scan enable on SCE and
# the scan input left open for stitching
proc scan_swap_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    if {![is_plain_flop [$inst getMaster]]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q Q_N} {
      dict set nets $pin [pin_net $inst $pin]
    }

    # Keep a flop whose inverted output is used on the two-output twin
    set master $::scan_flop_master
    if {[dict get $nets Q_N] ne "NULL"} {
      set master sg13g2_sdfrbp_1
      incr inverted
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach pin {D CLK RESET_B Q Q_N} {
      if {[$scan findITerm $pin] ne "NULL"} {
        connect_pin $scan $pin [dict get $nets $pin]
      }
    }
    connect_pin $scan SCE $enable_net
    incr swapped
  }
  puts "Scan swap: $swapped flops replaced, $inverted of them with an inverted output"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's first stage must not drive a scan output
proc is_sync_first_stage {inst} {
  return [regexp {(^|\.)stage1($|[$\[\\])} [$inst getName]]
}

# End a chain only on a register that its reset clears, so that the scan
# output is known after reset, and never on a synchronizer's first stage
proc fits_chain_end {inst} {
  if {[is_sync_first_stage $inst]} {
    return 0
  }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  set net [$reset getNet]
  if {[$net getSigType] ne "SIGNAL"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Order flops into chains of the given lengths by location. Flops are split
# into sectors of those counts around the scan ports. Each sector is halved by
# angle, and the chain walks out through one half and back through the other
# in bands of distance from the ports, turning at each band, so that it starts
# and ends by its ports and each step is short.
proc scan_order {flops sizes origin band} {
  lassign $origin ox oy
  set polar {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    set dx [expr {$x - $ox}]
    set dy [expr {$y - $oy}]
    lappend polar [list $flop [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
  }
  set polar [lsort -real -index 1 $polar]

  set ordered {}
  set start 0
  foreach size $sizes {
    set end [expr {$start + $size}]
    set sector [lrange $polar $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $sector] / 2}]
    set walk [concat \
      [band_walk [lrange $sector 0 [expr {$half - 1}]] $band increasing] \
      [band_walk [lrange $sector $half end] $band decreasing]]

    # Swap a register that cannot end a chain for the nearest one that can
    set last [expr {[llength $walk] - 1}]
    if {$last > 0 && ![fits_chain_end [lindex $walk $last]]} {
      set i [expr {$last - 1}]
      while {$i > 0 && ![fits_chain_end [lindex $walk $i]]} {
        incr i -1
      }
      set swap [lindex $walk $i]
      lset walk $i [lindex $walk $last]
      lset walk $last $swap
    }
    lappend ordered $walk
  }
  return $ordered
}

# Walk flops band by band of distance, outward or inward, turning at each band
proc band_walk {entries band direction} {
  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {int([lindex $entry 2] / $band)}] $entry
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "decreasing"} {
    set keys [lreverse $keys]
  }
  set walk {}
  set forward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    set forward [expr {!$forward}]
    foreach entry $row {
      lappend walk [lindex $entry 0]
    }
  }
  return $walk
}

# Remove what drove an output port before stitching, with any cell left
# without loads
proc release_port_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      remove_unloaded_cell $inst
    }
  }
}

proc remove_unloaded_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded_cell [$iterm getInst]
      }
    }
  }
}

# Make sure a flop's output has a net of its own to feed the next scan input
proc output_net {inst pin} {
  set net [pin_net $inst $pin]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    connect_pin $inst $pin $net
  }
  return $net
}

# Join one chain from its input port through its cells to its output port.
# Each element is a scan flop or a lockup latch.
proc scan_connect {chain in_port out_port} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $in_port] getNet]
  foreach inst $chain {
    if {[$inst findITerm SCD] ne "NULL"} {
      connect_pin $inst SCD $previous
    } else {
      connect_pin $inst D $previous
    }
    set previous [output_net $inst Q]
  }
  set out_term [$block findBTerm $out_port]
  set old_net [$out_term getNet]
  $out_term disconnect
  if {$old_net ne "NULL"} {
    release_port_net $old_net
    if {[$old_net getITermCount] == 0 && [$old_net getBTermCount] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $out_term connect $previous
}

# Describe a chain element for the hand-off by name, cell, input and output pin
proc scan_element {inst} {
  set in_pin [expr {[$inst findITerm SCD] ne "NULL" ? "SCD" : "D"}]
  return [list [$inst getName] [[$inst getMaster] getName] $in_pin Q]
}

# Write the chain order and a scan definition for the test hand-off. Each
# chain is a list of elements as scan_element gives them.
proc write_scan_handoff {chains in_ports out_ports folder} {
  file mkdir $folder
  set design [[ord::get_db_block] getName]
  set order [open $folder/$design.chains w]
  set def [open $folder/$design.scandef w]
  puts $def "VERSION 5.8 ;"
  puts $def "DIVIDERCHAR \"/\" ;"
  puts $def "BUSBITCHARS \"\[\]\" ;"
  puts $def "DESIGN $design ;"
  puts $def "SCANCHAINS [llength $chains] ;"
  set index 0
  foreach chain $chains in_port $in_ports out_port $out_ports {
    puts $order "chain $index $in_port $out_port [llength $chain]"
    puts $def "- chain$index"
    puts $def "  + START PIN $in_port"
    puts $def "  + ORDERED"
    foreach element $chain {
      lassign $element name cell in_pin out_pin
      puts $order "  $name $cell $in_pin $out_pin"
      puts $def "    $name ( IN $in_pin ) ( OUT $out_pin )"
    }
    puts $def "  + STOP PIN $out_port ;"
    incr index
  }
  puts $def "END SCANCHAINS"
  puts $def "END DESIGN"
  close $order
  close $def
  puts "Scan hand-off written to $folder"
}

# Lengths that differ by at most one
proc balanced_sizes {total chains} {
  set sizes {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend sizes [expr {($total * ($chain + 1)) / $chains - ($total * $chain) / $chains}]
  }
  return $sizes
}

proc report_chain_balance {lengths} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "Scan chains: lengths $lengths, spread [format %.1f [expr {100.0 * ($longest - $shortest) / $longest}]]%"
}
