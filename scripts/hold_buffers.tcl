# Hold buffer share of cell area

set level $::env(HOLD_LEVEL)
set database $::env(HOLD_DB)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {![file isfile $database]} {
  fail "missing database $database"
}
if {[catch {read_db $database} result]} {
  fail "reading $database: $result"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $database"
}

# List the instance names only, for a later comparison with the final layout
if {[info exists ::env(HOLD_NAMES_OUT)] && $::env(HOLD_NAMES_OUT) ne ""} {
  set channel [open $::env(HOLD_NAMES_OUT) w]
  foreach inst [$block getInsts] {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
  }
  close $channel
  puts "Listed [llength [$block getInsts]] instances of $database"
  exit 0
}
puts "Hold buffers of $level in $database"

# Read the instances that the layout had before timing repair
set before [dict create]
set before_file ""
if {[info exists ::env(HOLD_BEFORE_NAMES)]} {
  set before_file $::env(HOLD_BEFORE_NAMES)
}
if {$before_file ne ""} {
  if {![file isfile $before_file]} {
    fail "missing list of instances before repair $before_file"
  }
  set channel [open $before_file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+) (\S+)$} $line -> name master]} {
      dict set before $name $master
    }
  }
  close $channel
  if {[dict size $before] == 0} {
    fail "no instances in $before_file"
  }
}

proc master_area {master} {
  set block [ord::get_db_block]
  return [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
}

# Count standard cells without fill, decap, taps and diodes. Hold repair
# inserts cells under its own name and also resizes the buffers of other
# repairs into delay cells. With a list from before repair, a cell under the
# repair's name must be new, and every other delay cell that was not one then
# counts: its growth if it was there, all of it if a later repair added it.
# Delay cells that the flow places on purpose (the stagger trims) are left out,
# and the spare clusters count neither way.
set pattern $::env(HOLD_PATTERN)
set delay_pattern $::env(HOLD_DELAY_CELLS)
set flow_cells $::env(HOLD_FLOW_CELLS)
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set resized_area 0.0
set resized_count 0
set old_named {}
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in $physical} {
    continue
  }
  set name [$inst getName]
  if {[string match "$::env(HOLD_SPARE_PREFIX)_*" $name]} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $flow_cells $name]} {
    continue
  }
  set known [dict exists $before $name]
  if {[string match $pattern $name]} {
    if {$known} {
      lappend old_named $name
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr by_master [$master getName]
    continue
  }
  if {[dict size $before] == 0 || ![string match $delay_pattern [$master getName]]} {
    continue
  }
  set growth $area
  if {$known} {
    set old_master [[ord::get_db] findMaster [dict get $before $name]]
    if {$old_master eq "NULL" || [string match $delay_pattern [$old_master getName]]} {
      continue
    }
    set growth [expr {$area - [master_area $old_master]}]
  }
  set resized_area [expr {$resized_area + $growth}]
  incr resized_count
}
set hold_area [expr {$hold_area + $resized_area}]
if {$cell_area <= 0} {
  fail "no standard cells in $database"
}

# Report the share and the cells that make it
set share [expr {100.0 * $hold_area / $cell_area}]
dict for {master count} $by_master {
  puts [format "  %-24s %6d" $master $count]
}
if {$resized_count > 0} {
  puts [format "  %-24s %6d (%.1f um2 of growth)" "other new delay cells" $resized_count $resized_area]
}
puts [format "Hold cells %d named and %d other delay cells, %.1f um2 of %.1f um2 of standard cells, %.2f%% against %.1f%%" \
  $hold_count $resized_count $hold_area $cell_area $share $::env(HOLD_LIMIT_PCT)]
set reasons {}
if {[llength $old_named] > 0} {
  lappend reasons "[llength $old_named] cells named like $pattern were there before repair, first [lindex $old_named 0]"
}
if {$share >= $::env(HOLD_LIMIT_PCT)} {
  lappend reasons [format "hold cells of %s take %.2f%% of the cell area" $level $share]
}
set verdict [expr {[llength $reasons] > 0 ? "FAIL" : "PASS"}]
set channel [open $::env(HOLD_OUT) w]
puts $channel [format "%-13s %6d %6d %12.1f %12.1f %6.2f %s" $level $hold_count $resized_count $hold_area $cell_area $share $verdict]
close $channel
if {$verdict eq "FAIL"} {
  fail [join $reasons "; "]
}
puts "PASS hold buffers of $level"
