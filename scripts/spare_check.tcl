# Spare cluster targets

if {[info procs report] eq ""} {
  set failures 0
  source [file join [file dirname [info script]] pending.tcl]
  set pending [load_pending [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]]
  puts "Reading $::env(CHECK_DEF)"
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set spare_check_alone 1
}

set spare_prefix $::env(CHECK_SPARE_PREFIX)
set spare_used_allowed [expr {[info exists ::env(CHECK_SPARE_USED)] && $::env(CHECK_SPARE_USED)}]
set spare_reach 200.0
set spare_share_limit 4.0
set tie_fanout_limit 8
set spare_mix {
  sg13g2_inv_2 2 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1 sg13g2_nand2_2 2 sg13g2_nor2_2 2
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_sdfrbp_1 1 sg13g2_tielo 4
}
set tie_masters {sg13g2_tielo sg13g2_tiehi}

set spare_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc drives_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# Sort the spares into clusters by their names
set clusters [dict create]
set logic_cells {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [physical_only $master]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp "^${spare_prefix}_r(\\d+)_c(\\d+_\\d+)_" [$inst getName] -> row column]} {
    dict lappend clusters "r${row}_c$column" $inst
    set spare_area [expr {$spare_area + $area}]
  } elseif {[drives_output $master]} {
    lappend logic_cells $inst
  }
}

# Find the spares that a metal-only ECO has taken: an output that drives a
# net, or an input on a net that no tie cell of the cluster drives
proc spare_used {inst cluster} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[[$inst getMaster] getName] ni $::tie_masters && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 1
      }
    } elseif {![string match "${::spare_prefix}_${cluster}_tie_*" [$net getName]]} {
      return 1
    }
  }
  return 0
}

set used {}
set used_clusters {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    if {[spare_used $inst $cluster]} {
      lappend used $inst
      if {$cluster ni $used_clusters} {
        lappend used_clusters $cluster
      }
    }
  }
}
if {$spare_used_allowed} {
  foreach inst $used {
    puts [format "USED %-36s %-22s cluster %s" [$inst getName] [[$inst getMaster] getName] \
      [lindex [regexp -inline "^${spare_prefix}_(r\\d+_c\\d+_\\d+)_" [$inst getName]] 1]]
  }
  puts "spares: [llength $used] spares of [llength $used_clusters] cluster(s) carry logic"
}

# Count each cluster's cells by kind
set complete {}
set incomplete {}
set kinds [dict create]
dict for {cluster insts} $clusters {
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
    dict incr kinds [[$inst getMaster] getName]
  }
  set whole 1
  foreach {cell count} $spare_mix {
    if {![dict exists $counts $cell] || [dict get $counts $cell] != $count} {
      set whole 0
    }
  }
  if {[dict size $counts] != [llength $spare_mix] / 2} {
    set whole 0
  }
  if {$whole && $spare_used_allowed && $cluster in $used_clusters} {
    continue
  }
  if {$whole} {
    lappend complete $cluster
  } else {
    lappend incomplete "$cluster:[llength $insts]"
  }
}
set kind_list [join [lmap {cell count} $spare_mix {
  format "%s %d" [string range $cell 7 end] [expr {[dict exists $kinds $cell] ? [dict get $kinds $cell] : 0}]
}] ", "]
report [expr {[llength $complete] > 0 && $incomplete eq ""}] spare_clusters \
  "[llength $complete] complete clusters ($kind_list), [llength $incomplete] incomplete [lrange $incomplete 0 3][expr {$spare_used_allowed ? ", [llength $used_clusters] with spares in use" : ""}]"

# A spare in use reads a signal on every input
if {$spare_used_allowed} {
  set open_inputs {}
  foreach inst $used {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] eq "OUTPUT"} {
        continue
      }
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in $tie_masters} {
        lappend open_inputs "[$inst getName]/[$mterm getName]"
      }
    }
  }
  report [expr {$used ne "" && $open_inputs eq ""}] spare_used_inputs \
    "[llength $used] spares in use, [llength $open_inputs] of their inputs open or tied [lrange $open_inputs 0 3]"
}

# Hold every spare input on a tie cell of its own cluster within the fanout
# limit, and leave every output open
set loose {}
set crowded {}
set loaded {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    if {$spare_used_allowed && $inst in $used} {
      continue
    }
    set master [$inst getMaster]
    set is_tie [expr {[$master getName] in $tie_masters}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$is_tie} {
          set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
          if {$loads > $tie_fanout_limit} {
            lappend crowded "[$inst getName]:$loads"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend loaded "[$inst getName]/[$mterm getName]"
        }
        continue
      }
      set driver [expr {$net eq "NULL" || [$net getSigType] in {POWER GROUND} ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tie_masters ||
          ![string match "${spare_prefix}_${cluster}_*" [[$driver getInst] getName]] ||
          [llength [$net getBTerms]] > 0} {
        lappend loose "[$inst getName]/[$mterm getName]"
      }
    }
  }
}
report [expr {$loose eq ""}] spare_inputs_tied \
  "[llength $loose] spare inputs not on a tie cell of their cluster [lrange $loose 0 3]"
report [expr {$crowded eq ""}] spare_tie_fanout \
  "[llength $crowded] tie cells over $tie_fanout_limit loads [lrange $crowded 0 3]"
report [expr {$loaded eq ""}] spare_outputs_open \
  "[llength $loaded] spare outputs drive a net [lrange $loaded 0 3]"

# Keep the spare flops off the clock trees and the chains
set on_tree {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend on_tree "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
report [expr {$on_tree eq ""}] spare_off_trees \
  "[llength $on_tree] spare pins on a clock net [lrange $on_tree 0 3]; every spare input is tied and every output open"

# Hold every logic cell within reach of a complete cluster's centre
set centres {}
foreach cluster $complete {
  set sum_x 0.0
  set sum_y 0.0
  set insts [dict get $clusters $cluster]
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centres [list [expr {$sum_x / [llength $insts] / $dbu}] [expr {$sum_y / [llength $insts] / $dbu}]]
}
set farthest 0.0
set farthest_cell ""
foreach inst $logic_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e9
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
set coverage [format "farthest of %d logic cells %.1f um from a complete cluster's centre (limit %.0f): %s" \
  [llength $logic_cells] $farthest $spare_reach $farthest_cell]

# Hold the spares' share of the standard cell area
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 100.0}]
set area [format "%.0f of %.0f um2 of standard cells, %.2f%% (limit %.1f%%)" $spare_area $cell_area $share $spare_share_limit]

# Coverage and share bind a base-layer release; after a metal-only ECO they
# are figures only
if {$spare_used_allowed} {
  puts [format "NOTE %-22s %s, not judged after a metal-only ECO" spare_coverage $coverage]
  puts [format "NOTE %-22s %s, not judged after a metal-only ECO" spare_area $area]
} else {
  report [expr {[llength $logic_cells] > 0 && $farthest <= $spare_reach}] spare_coverage $coverage
  report [expr {$share <= $spare_share_limit}] spare_area $area
}

if {[info exists spare_check_alone]} {
  report_end spares
}
