# Decap and shift charge of each stagger group

source [file join [file dirname [info script]] .. flow common decap.tcl]
set ::env(DECAP_LEVEL_GROUP) [expr {$role eq "partition" ? "bank" : "root"}]

# Shift clock period from the master clock of the mode
set period ""
foreach clock [get_clocks *] {
  if {![get_property $clock is_generated]} {
    set period [get_property $clock period]
  }
}
if {$period eq "" || $period <= 0} {
  fail "no master clock period in the shift constraints"
}

# Power of each group's clock elements in this window
set timer_cells [dict create]
foreach cell [get_cells *] {
  dict set timer_cells [get_full_name $cell] $cell
}
set members [dict create]
set bins [dict create]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bin [expr {20 * $dbu}]
foreach inst [clock_elements] {
  set group [clock_group $inst]
  set name [$inst getName]
  if {![dict exists $timer_cells $name]} {
    set name [string map {\\ {}} $name]
  }
  if {![dict exists $timer_cells $name]} {
    fail "no timing cell for [$inst getName]"
  }
  dict lappend members $group [dict get $timer_cells $name]
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
}
if {[dict size $members] == 0} {
  fail "no clock elements in the layout"
}

# Decap of each group, by the nearest clock element
set decap [dict create]
set farther 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_decap $inst]} {
    continue
  }
  set box [$inst getBBox]
  set nearest [nearest_element $bins $bin [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $bin]
  if {$nearest eq ""} {
    incr farther
    continue
  }
  dict lappend decap [lindex $nearest 1] [[$inst getMaster] getName]
}
set capacitance [dict create]
foreach entry $::env(IR_DECAP_CELLS) {
  lassign [split $entry :] name femtofarads
  dict set capacitance $name $femtofarads
}

set table [open $out_dir/decap_groups.txt w]
puts $table [format "%-8s %8s %9s %9s %7s %9s %9s" group elements power_mw charge_pc decap decap_pf ratio]
foreach group [lsort [dict keys $members]] {
  set cells [dict get $members $group]
  with_output_to_variable text [list report_power -instances $cells -digits 6]
  set watts 0.0
  set counted 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*[0-9.eE+-]+\s+[0-9.eE+-]+\s+[0-9.eE+-]+\s+([0-9.eE+-]+)\s+\S+$} $line -> total]} {
      set watts [expr {$watts + $total}]
      incr counted
    }
  }
  if {$counted != [llength $cells]} {
    fail "power of $counted of [llength $cells] clock elements of group $group"
  }
  set charge [expr {$watts * $period * 1e-9 / $supply * 1e12}]
  set picofarads 0.0
  set count 0
  if {[dict exists $decap $group]} {
    foreach name [dict get $decap $group] {
      set picofarads [expr {$picofarads + [dict get $capacitance $name] / 1000.0}]
      incr count
    }
  }
  set ratio [expr {$charge > 0 ? $picofarads * $supply / $charge : 0.0}]
  puts $table [format "%-8s %8d %9.3f %9.2f %7d %9.2f %9.2f" $group [llength $cells] \
    [expr {$watts * 1e3}] $charge $count $picofarads $ratio]
}
close $table
puts [exec cat $out_dir/decap_groups.txt]
puts "Decap beyond 20 um of a clock element: $farther cells; a shift edge every $period ns"
