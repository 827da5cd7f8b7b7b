# Floorplan and scan targets

set level $::env(CHECK_LEVEL)
set kind [expr {[string match voxel_bank* $level] ? "partition" : "top"}]
set core_path [expr {[info exists ::env(CHECK_CORE_PATH)] ? $::env(CHECK_CORE_PATH) : ""}]
regsub {^snook_cp} $level voxel_bank partition_master
set failures 0

source [file join [file dirname [info script]] pending.tcl]
set pending [load_pending $level]

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.01}]
}

# Read the layout and the flow's settings
puts "Reading $::env(CHECK_DEF)"
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set settings [dict create]
set source [open $::env(CHECK_CONFIG) r]
foreach line [split [read $source] "\n"] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $source

# Targets of each level
switch $level {
  voxel_bank - voxel_bank_1k {
    set targets [dict create utilization 52.0 tolerance 3.0 aspect 1.30 aspect_tolerance 2.0 \
      sram_halo 10.0 pin_channel 75.0 pin_gap 100.0 corner_reach 200.0 \
      chains 4 top_layer Metal5 supply_layer TopMetal1 channel 29.76]
  }
  snook_cp - snook_cp_1k {
    set targets [dict create sram_halo 10.0 moat 29.76 moat_south 30.24 channel 29.76 corridor 1000.0 \
      chains 20 top_layer TopMetal1 supply_layer TopMetal2 centre_pins 20.0 end_distance 350.0]
  }
  default {
    puts "FAIL unknown level $level"
    exit 1
  }
}

# Sort the instances
set srams {}
set partitions {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $partition_master} {
      lappend partitions $inst
    } else {
      lappend srams $inst
    }
  } elseif {![string match "sg13g2_fill*" [$master getName]] && ![string match "sg13g2_decap*" [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set width [um [$die dx]]
set height [um [$die dy]]
puts [format "Die %.2f x %.2f um, %d cells, %d SRAMs, %d partitions" \
  $width $height [llength $cells] [llength $srams] [llength $partitions]]

# Every cell placed inside the core
set outside 0
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
report [expr {$unplaced == 0}] placed "$unplaced of [llength $cells] cells unplaced"
report [expr {$outside == 0}] core "$outside cells outside the core"

# Outline from the settings, or at the top from the partition's outline: a
# square of two partitions, the channel and two moats
if {$kind eq "top"} {
  set side [expr {2 * [um [[[ord::get_db] findMaster $partition_master] getWidth]] + [dict get $targets channel] + 2 * [dict get $targets moat]}]
  set expected [list 0 0 $side $side]
} else {
  set expected [dict get $settings DIE_AREA]
}
lassign $expected x0 y0 x1 y1
report [expr {[near $width [expr {$x1 - $x0}]] && [near $height [expr {$y1 - $y0}]]}] outline \
  [format "%.2f x %.2f um against %s" $width $height $expected]

# No cell within the SRAM halo
proc boxes_apart {a b gap} {
  return [expr {[$a xMax] + $gap <= [$b xMin] || [$b xMax] + $gap <= [$a xMin] ||
                [$a yMax] + $gap <= [$b yMin] || [$b yMax] + $gap <= [$a yMin]}]
}
set halo [expr {round([dict get $targets sram_halo] * [[ord::get_db_tech] getDbUnitsPerMicron]) - 1}]
set crowded 0
foreach sram $srams {
  foreach inst $cells {
    if {![boxes_apart [$sram getBBox] [$inst getBBox] $halo]} {
      incr crowded
    }
  }
}
report [expr {$crowded == 0}] sram_keepout "$crowded cells within [dict get $targets sram_halo] um of an SRAM"

# Pins on their own layers
set wrong_layer {}
set supply_pins 0
set supply_wrong 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$term getSigType] in {POWER GROUND}} {
        incr supply_pins
        if {$layer ne [dict get $targets supply_layer]} {
          incr supply_wrong
        }
      } elseif {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer [dict get $targets top_layer]] getRoutingLevel]} {
        lappend wrong_layer [$term getName]
      }
    }
  }
}
report [expr {$wrong_layer eq ""}] pin_layers "[llength $wrong_layer] signal pins above [dict get $targets top_layer]"
report [expr {$supply_pins > 0 && $supply_wrong == 0}] supply_pins \
  "$supply_pins supply pin shapes, $supply_wrong not on [dict get $targets supply_layer]"

# Routing layers of the flow
set low [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
report [expr {$low eq "Metal2" && $high eq [dict get $targets top_layer]}] routing_layers "$low to $high"

proc pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_centre_of_inst {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_side {name} {
  lassign [pin_centre $name] x y
  set die [[ord::get_db_block] getDieArea]
  set sides [list west [expr {$x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x}] \
                  south [expr {$y - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $y}]]
  set best ""
  set distance 1e9
  foreach {side gap} $sides {
    if {$gap < $distance} {
      set best $side
      set distance $gap
    }
  }
  return $best
}

if {$kind eq "partition"} {
  if {$level eq "voxel_bank_1k"} {
    # Check the two rows of two SRAMs at the north-west corner, each in R0
    # with its pins down: the west column on the core's west edge and the
    # north row within a row of the core's top
    set square [lsort -real -decreasing -index 1 [lsort -real -index 3 [lmap sram $srams {
      list [$sram getName] [um [[$sram getBBox] yMin]] [$sram getOrient] [um [[$sram getBBox] xMin]] \
        [um [[$sram getBBox] yMax]]
    }]]]
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set rows_y [lsort -real -unique [lmap entry $square {lindex $entry 1}]]
    set columns_x [lsort -real -unique [lmap entry $square {lindex $entry 3}]]
    set square_ok [expr {[llength $square] == 4 && [llength $rows_y] == 2 && [llength $columns_x] == 2}]
    foreach entry $square {
      if {[lindex $entry 2] ne "R0"} {
        set square_ok 0
      }
    }
    if {$square_ok} {
      set north_top [tcl::mathfunc::max {*}[lmap entry $square {lindex $entry 4}]]
      if {![near [lindex $columns_x 0] [um [$core xMin]]] || [um [$core yMax]] - $north_top >= $row_height} {
        set square_ok 0
      }
    }
    report $square_ok macro_orientation [join [lmap entry $square {format "%s:%s" [lindex $entry 0] [lindex $entry 2]}]]

    # One pin channel under the north row, in each column
    set channels {}
    foreach x $columns_x {
      set column [lsort -real -decreasing -index 1 [lsearch -all -inline -real -index 3 $square $x]]
      if {[llength $column] == 2} {
        lappend channels [format %.2f [expr {[lindex $column 0 1] - [lindex $column 1 4]}]]
      }
    }
    set channels_ok [expr {[llength $channels] == 2}]
    foreach channel $channels {
      if {$channel < [dict get $targets pin_channel]} {
        set channels_ok 0
      }
    }
    report $channels_ok pin_channels "$channels um under the north row"
  } else {
    # Check the SRAM column at the west edge, from the north R0, MX, R0, MX
    set column [lsort -real -decreasing -index 1 [lmap sram $srams {
      list [$sram getName] [um [[$sram getBBox] yMin]] [$sram getOrient] [um [[$sram getBBox] xMin]]
    }]]
    set column_ok [expr {[llength $column] == 4}]
    set column_west [um [$core xMin]]
    foreach entry $column orient {R0 MX R0 MX} {
      if {[lindex $entry 2] ne $orient || ![near [lindex $entry 3] $column_west]} {
        set column_ok 0
      }
    }
    report $column_ok macro_orientation [join [lmap entry $column {format "%s:%s" [lindex $entry 0] [lindex $entry 2]}]]

    # Pin channels between each facing pair
    set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
    set channels {}
    foreach {upper lower} $column {
      lappend channels [format %.2f [expr {[lindex $upper 1] - [lindex $lower 1] - $sram_height}]]
    }
    set channels_ok [expr {[llength $channels] == 2}]
    foreach channel $channels {
      if {$channel < [dict get $targets pin_channel]} {
        set channels_ok 0
      }
    }
    report $channels_ok pin_channels "$channels um between the facing pairs"
  }

  # Pins on the south edge, east of the SRAM column
  set column_east 0
  foreach sram $srams {
    set column_east [expr {max($column_east, [um [[$sram getBBox] xMax]])}]
  }
  set gap [expr {$width - $column_east}]
  report [expr {$gap >= [dict get $targets pin_gap]}] pin_gap [format "%.1f um east of the SRAM column" $gap]
  set misplaced {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_centre [$term getName]] x y
    if {[pin_side [$term getName]] ne "south" || $x < $column_east || $x < $width - [dict get $targets corner_reach]} {
      lappend misplaced [$term getName]
    }
  }
  report [expr {$misplaced eq ""}] pin_sides \
    "[llength $misplaced] pins off the south edge's last [dict get $targets corner_reach] um [lrange $misplaced 0 4]"

  # Utilization at 52% and the outline at 1.3:1
  report [expr {abs($utilization - [dict get $targets utilization]) <= [dict get $targets tolerance]}] \
    utilization [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
  set aspect [expr {$width / $height}]
  set aspect_error [expr {100.0 * abs($aspect / [dict get $targets aspect] - 1.0)}]
  report [expr {$aspect_error <= [dict get $targets aspect_tolerance]}] aspect \
    [format "%.3f:1, %.2f%% from %.2f:1" $aspect $aspect_error [dict get $targets aspect]]

  # TopMetal1 straps symmetric about the centre line, and a whole number of
  # pitches over the partition and the top's channel
  set pitch [dict get $settings PG_STRAP_PITCH]
  set span [expr {($width + [dict get $targets channel]) / $pitch}]
  report [near $span [expr {round($span)}]] strap_pitch [format "(width + channel) / pitch = %.3f" $span]
  foreach net {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
          lappend centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
    }
    set centres [lsort -real -unique $centres]
    set mirrored [lsort -real [lmap x $centres {expr {$width - $x}}]]
    set symmetric [expr {[llength $centres] > 0}]
    foreach a $centres b $mirrored {
      if {![near $a $b]} {
        set symmetric 0
      }
    }
    report $symmetric strap_symmetry_$net "[llength $centres] TopMetal1 straps"
  }
} else {
  # Partitions in the corners, turned so that their pin groups meet at the centre
  set expected [list ${core_path}g_bank.u_bank0 {west north R0} ${core_path}g_bank.u_bank1 {east north MY} \
    ${core_path}g_bank.u_bank2 {west south MX} ${core_path}g_bank.u_bank3 {east south R180}]
  set moat [dict get $targets moat]

  # Stop where a partition is missing under the level's core path, since the
  # top's other checks measure from the partitions
  foreach {name place} $expected {
    if {[$block findInst $name] eq "NULL"} {
      report 0 partition_$name "no partition instance $name"
      puts "$level: $failures checks failed"
      exit 1
    }
  }

  # Find the top of the row grid, which the north partitions meet, since the
  # core holds whole rows and the north moat takes what is left over
  set row_top 0
  foreach row [$block getRows] {
    set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
  }
  set row_top [um $row_top]
  foreach {name place} $expected {
    lassign $place across along orient
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x_ok [expr {$across eq "west" ? [near [um [$box xMin]] $moat] : [near [um [$box xMax]] [expr {$width - $moat}]]}]
    set y_ok [expr {$along eq "south" ? [near [um [$box yMin]] [dict get $targets moat_south]] : [near [um [$box yMax]] $row_top]}]
    report [expr {$x_ok && $y_ok && [$inst getOrient] eq $orient}] partition_$name \
      "[$inst getOrient] at [um [$box xMin]] [um [$box yMin]], expected $across $along $orient"
  }

  # Channel between the west and east partitions
  set channel_south [expr {[um [[[$block findInst ${core_path}g_bank.u_bank3] getBBox] xMin]] - [um [[[$block findInst ${core_path}g_bank.u_bank2] getBBox] xMax]]}]
  set channel_north [expr {[um [[[$block findInst ${core_path}g_bank.u_bank1] getBBox] xMin]] - [um [[[$block findInst ${core_path}g_bank.u_bank0] getBBox] xMax]]}]
  # Hold the channel to the flow's setting and to the plain channels' limit
  set channel_limit 30.0
  set channel_ok [expr {[near $channel_south [dict get $targets channel]] && [near $channel_north [dict get $targets channel]]}]
  report $channel_ok channel [format "%.2f um south, %.2f um north" $channel_south $channel_north]
  report [expr {max($channel_south, $channel_north) <= $channel_limit}] channel_limit \
    [format "%.2f um widest, at most %.1f um" [expr {max($channel_south, $channel_north)}] $channel_limit]

  # Moat free of cells
  set in_moat 0
  set limit [expr {round($moat * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set limit_south [expr {round([dict get $targets moat_south] * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMin] < $limit || [$box yMin] < $limit_south ||
        [$box xMax] > [$die xMax] - $limit || [$box yMax] > [$die yMax] - $limit_south} {
      incr in_moat
    }
  }
  report [expr {$in_moat == 0}] moat "$in_moat cells within $moat um of the west and east edges or [dict get $targets moat_south] um of the south and north"

  # SRAMs on the band's edges facing its centre line, clear of the corridor
  set band_south [um [[[$block findInst ${core_path}g_bank.u_bank2] getBBox] yMax]]
  set band_north [um [[[$block findInst ${core_path}g_bank.u_bank0] getBBox] yMin]]
  set middle [expr {$width / 2}]
  foreach sram $srams {
    set box [$sram getBBox]
    set top_half [expr {[um [$box yMin]] > ($band_south + $band_north) / 2}]
    set orient_ok [expr {$top_half ? [$sram getOrient] eq "R0" : [$sram getOrient] eq "MX"}]
    set clear [expr {[um [$box xMax]] < $middle - [dict get $targets corridor] / 2 ||
                     [um [$box xMin]] > $middle + [dict get $targets corridor] / 2}]
    report [expr {$orient_ok && $clear}] [lindex [split [$sram getName] .] end-1] \
      "[$sram getOrient] at [um [$box xMin]] [um [$box yMin]]"
  }

  # Pin sides
  set sides {west {det_* pass_in*} east {pnt_* pass_out*} south {ring_* scan_* clk rst_n}}
  set misplaced {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set side [pin_side $name]
    set wanted ""
    foreach {edge patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $edge
        }
      }
    }
    if {$side ne $wanted} {
      lappend misplaced "$name:$side"
    }
  }
  report [expr {$misplaced eq ""}] pin_sides "[llength $misplaced] pins on the wrong side [lrange $misplaced 0 4]"
  foreach name {clk rst_n} {
    lassign [pin_centre $name] x y
    report [expr {abs($x - $middle) <= [dict get $targets centre_pins]}] pin_$name [format "%.2f um from the centre line" [expr {$x - $middle}]]
  }
}

# Scan chains, traced through the layout from each input port. Repair may
# have put buffers or inverter pairs on the scan nets, which are followed.
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Loads of a net that carry the scan data on, with the inversions to each
proc scan_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[is_repeater $inst]} {
      set flip [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
      lappend loads {*}[scan_loads [[$inst getFirstOutput] getNet] $flip]
    } elseif {$pin eq "SCD" || ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
      lappend loads [list $inst $pin $inverted]
    } elseif {[[$inst getMaster] getType] eq "BLOCK" && [string match "scan_in*" $pin]} {
      lappend loads [list $inst $pin $inverted]
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT" && [string match "scan_out*" [$term getName]]} {
      lappend loads [list port [$term getName] $inverted]
    }
  }
  return $loads
}

proc trace_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set members {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      return [list $members "fans out to [llength $loads] scan loads"]
    }
    lassign [lindex $loads 0] inst pin inverted
    if {$inverted} {
      return [list $members "inverts before $pin"]
    }
    if {$inst eq "port"} {
      return [list $members $pin]
    }
    lappend members $inst
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      regsub {scan_in} $pin scan_out out_pin
      set net [[$inst findITerm $out_pin] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
    if {[llength $members] > 100000} {
      return [list $members "does not end"]
    }
  }
}

proc chain_lengths_from {file} {
  set lengths {}
  set source [open $file r]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^chain \d+ \S+ \S+ (\d+)$} $line -> count]} {
      lappend lengths $count
    }
  }
  close $source
  return $lengths
}

proc spread {lengths} {
  set longest [tcl::mathfunc::max {*}$lengths]
  return [expr {100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
}

set chain_count [dict get $targets chains]
set flop_counts {}
set traced 0
set bad_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain "scan_in\[$chain\]"] members end
  set flops 0
  set latches 0
  set blocks {}
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_dllrq_1"} {
      incr latches
    } elseif {$master eq $partition_master} {
      lappend blocks [$inst getName]
    } else {
      incr flops
    }
  }
  if {$end eq "scan_out\[$chain\]"} {
    incr traced
  } else {
    puts "Chain $chain from scan_in\[$chain\]: $end"
  }
  set last [lindex $members end]
  if {$last ne "" && [regexp {(^|\.)stage1($|[$\[\\])} [$last getName]]} {
    lappend bad_ends $chain
  }
  lappend flop_counts [list $chain $flops $latches $blocks]
}
report [expr {$traced == $chain_count}] chains "$traced of $chain_count chains run from scan_in to scan_out"
report [expr {$bad_ends eq ""}] chain_ends "[llength $bad_ends] chains end on a synchronizer's first stage"

# At the top the first and last register of every chain lie by the scan
# ports, on the top group's clock
if {$kind eq "top"} {
  set port_x {}
  set port_y {}
  foreach term [$block getBTerms] {
    if {[string match scan_in* [$term getName]] || [string match scan_out* [$term getName]]} {
      lassign [pin_centre [$term getName]] x y
      lappend port_x $x
      lappend port_y $y
    }
  }
  set port_middle [list [expr {[tcl::mathop::+ {*}$port_x] / [llength $port_x]}] \
                        [expr {[tcl::mathop::+ {*}$port_y] / [llength $port_y]}]]

  proc clock_source {net} {
    for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return NULL
      }
      set inst [$driver getInst]
      if {[regexp {^sg13g2_mux2_} [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
      set next NULL
      foreach pin {CLK A} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
          break
        }
      }
      set net $next
    }
    return NULL
  }

  set far_ends {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_chain "scan_in\[$chain\]"] members end
    foreach inst [list [lindex $members 0] [lindex $members end]] {
      if {$inst eq "" || ![regexp {^sg13g2_sdfrbpq?_} [[$inst getMaster] getName]]} {
        lappend far_ends "$chain:not a register"
        continue
      }
      lassign [pin_centre_of_inst $inst] x y
      set distance [expr {hypot($x - [lindex $port_middle 0], $y - [lindex $port_middle 1])}]
      if {$distance > [dict get $targets end_distance]} {
        lappend far_ends [format "%d:%.0f um" $chain $distance]
      }
      if {[clock_source [[$inst findITerm CLK] getNet]] ne "${core_path}u_test_clocking.u_mux_top.u_cell"} {
        lappend far_ends "$chain:[$inst getName] not on the top group's clock"
      }
    }
  }
  report [expr {$far_ends eq ""}] chain_end_registers \
    "[llength $far_ends] chain ends away from the scan ports or off the top group's clock [lrange $far_ends 0 3]"
}

if {$kind eq "partition"} {
  set lengths [lmap entry $flop_counts {lindex $entry 1}]
  report [expr {[spread $lengths] <= 5.0}] chain_balance [format "lengths %s, spread %.1f%%" $lengths [spread $lengths]]
} else {
  # Top chains 0 to 3 with one lockup latch between the core and ring trees
  set top [lrange $flop_counts 0 3]
  set lengths [lmap entry $top {lindex $entry 1}]
  set latches [lmap entry $top {lindex $entry 2}]
  report [expr {[spread $lengths] <= 5.0}] chain_balance_top [format "lengths %s, spread %.1f%%" $lengths [spread $lengths]]
  report [expr {$latches eq {2 0 0 0}}] lockup_ring "lockup latches $latches in chains 0 to 3, two where chain 0 enters and leaves the ring registers"

  # Partition chains 4k+4 to 4k+7 hold two top registers and a lockup latch
  # around one chain of bank k, balanced with the partition's own lengths
  set shape_ok 1
  foreach entry [lrange $flop_counts 4 end] {
    lassign $entry chain flops latches blocks
    set bank [expr {($chain - 4) / 4}]
    if {$flops != 2 || $latches != 1 || $blocks ne "${core_path}g_bank.u_bank$bank"} {
      set shape_ok 0
      puts "Chain $chain: $flops top registers, $latches latches, through $blocks"
    }
  }
  report $shape_ok partition_chains "16 chains of head register, lockup latch, bank chain and tail register"
  set bank_lengths [chain_lengths_from $::env(CHECK_PARTITION_CHAINS)]
  set group [lmap length $bank_lengths {expr {$length + 2}}]
  report [expr {[llength $bank_lengths] == 4 && [spread $group] <= 5.0}] chain_balance_banks \
    [format "lengths %s, spread %.1f%%" $group [spread $group]]
}

source [file join [file dirname [info script]] spare_check.tcl]

report_end $level
