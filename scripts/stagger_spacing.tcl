# Shift stagger spacing

set corner $::env(STAGGER_CORNER)
set groups {scan_clk_top scan_clk_bank0 scan_clk_bank1 scan_clk_bank2 scan_clk_bank3}
set fast_least_step 1.0
set slow_widest_window 10.0
puts "Stagger spacing at the $corner corner, on $::env(STAGGER_DB)"

# Read one corner's libraries, so that the generated clocks take this corner's
# delays alone
set partition_libs {}
foreach lib $::env(STAGGER_LIBS) {
  read_liberty $lib
  if {[string match *voxel_bank* [file tail $lib]]} {
    lappend partition_libs $lib
  }
}
if {[llength $partition_libs] != 1} {
  puts "FAIL expected one partition view among $::env(STAGGER_LIBS)"
  exit 1
}
read_db $::env(STAGGER_DB)

# Time the layout in shift with the tree propagated
set ::clock_tree_built 1
read_sdc $::env(STAGGER_SDC)
set_propagated_clock [all_clocks]
if {$::env(STAGGER_SPEF) ne ""} {
  read_spef $::env(STAGGER_SPEF)
  puts "Wires from $::env(STAGGER_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "Wires estimated from the placement"
}

# Read the partition's clock insertion delay from its view at the given clock
# slew, midway between its shortest and longest clock tree path. The view
# tabulates each path over the slew at the clock pin.
proc partition_latency {lib slew} {
  set source [open $lib r]
  set text [read $source]
  close $source
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "no clk pin in $lib"
  }
  set pin_text [string range $text $start end]
  set values {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $pin_text]
    if {$at < 0 || ![regexp {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} [string range $pin_text $at end] -> template table]} {
      error "no ${kind}_clock_tree_path on clk in $lib"
    }
    set table [split $table ,]
    if {[llength $table] == 1} {
      lappend values [lindex $table 0]
      continue
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $text $at end] -> index]} {
      error "no index of $template in $lib"
    }
    lappend values [interpolate [split $index ,] $table $slew]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc interpolate {index table value} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $value > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $table $i]
  set y1 [lindex $table [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($value - $x0) / ($x1 - $x0)}]
}

# Clock arrival of a rising edge at a pin, midway between early and late
proc rise_arrival {pin clock} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean arrival of each group: the top's registers by their clock pins, and
# each bank's registers by its clock pin and the view's insertion delay
set arrivals {}
foreach group $groups {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $group -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set arrival [rise_arrival $pin $group]
    if {[get_property $cell is_macro]} {
      if {![string match voxel_bank* [get_property [get_property $cell liberty_cell] name]]} {
        continue
      }
      set slew [get_property $pin slew_max_rise]
      set internal [partition_latency [lindex $partition_libs 0] $slew]
      puts [format "%-15s [get_full_name $pin] at %.3f ns with a slew of %.3f ns, %.3f ns inside" $group $arrival $slew $internal]
      set arrival [expr {$arrival + $internal}]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    puts "FAIL group $group has no registers"
    exit 1
  }
  set mean [expr {$total / $count}]
  lappend arrivals $mean
  puts [format "%-15s %6d sinks, mean clock arrival %7.3f ns" $group $count $mean]
}

# Judge the steps at the fast corner and the window at the slow one
set failures 0
for {set step 0} {$step < 4} {incr step} {
  set size [expr {[lindex $arrivals [expr {$step + 1}]] - [lindex $arrivals $step]}]
  set verdict ""
  if {$corner eq "fast"} {
    set verdict [expr {$size >= $fast_least_step ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
  puts [format "Step %s to %-15s %7.3f ns %s" [lindex $groups $step] [lindex $groups [expr {$step + 1}]] $size $verdict]
}
set window [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
if {$corner eq "slow"} {
  set verdict [expr {$window <= $slow_widest_window ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "Window of all five groups %7.3f ns against %.1f ns %s" $window $slow_widest_window $verdict]
} else {
  puts [format "Window of all five groups %7.3f ns, every step at least %.1f ns" $window $fast_least_step]
}

if {$failures > 0} {
  puts "FAIL stagger spacing at the $corner corner"
  exit 1
}
puts "PASS stagger spacing at the $corner corner"
