# Static drop of one level in one window

set level $::env(IR_LEVEL)
set role $::env(IR_ROLE)
set window $::env(IR_WINDOW)
set out_dir $::env(IR_OUT_DIR)
set supply $::env(IR_SUPPLY)
file mkdir $out_dir
puts "IR drop of $level in the $window window"

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc must {description command} {
  if {[catch {uplevel #0 $command} result]} {
    fail "$description: $result"
  }
  puts "Read $description"
}

# Check every input before reading
foreach path [concat $::env(IR_LEFS) $::env(IR_LIBS) $::env(IR_DEF) $::env(IR_SDC) \
                $::env(IR_SPEF) $::env(IR_ACTIVITY)] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}

# Read the layout and the typical corner
foreach lef $::env(IR_LEFS) {
  must "LEF [file tail $lef]" [list read_lef $lef]
}
foreach lib $::env(IR_LIBS) {
  must "library [file tail $lib]" [list read_liberty $lib]
}
must "layout $::env(IR_DEF)" [list read_def $::env(IR_DEF)]
set ::clock_tree_built 1
must "constraints $::env(IR_SDC)" [list read_sdc $::env(IR_SDC)]
set_propagated_clock [all_clocks]
must "parasitics $::env(IR_SPEF)" [list read_spef $::env(IR_SPEF)]

# Give every pin of a net the toggle rate and duty that the simulation
# measured on it. The simulation names nets, not cell pins, so its file is
# read here rather than by read_saif.
proc read_toggle_rates {file scope} {
  set design_nets [dict create]
  foreach net [get_nets *] {
    dict set design_nets [string map {\\ ""} [get_full_name $net]] $net
  }
  set channel [open $file r]
  set path {}
  set duration 0
  set unit_ns 1e-3
  set matched 0
  set missed 0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION\s+([0-9.eE+-]+)} $line -> duration]} {
      continue
    }
    if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(\w+)} $line -> count unit]} {
      set unit_ns [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
      continue
    }
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend path [string map {\\ ""} $name]
      continue
    }
    if {[regexp {^\(NET\y} $line]} {
      lappend path NET
      continue
    }
    if {$line eq ")"} {
      set path [lrange $path 0 end-1]
      continue
    }
    if {[lindex $path end] ne "NET" || [join [lrange $path 0 end-1] /] ne $scope} {
      continue
    }
    if {![regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> name low high toggles]} {
      continue
    }
    set key [string map {\\ ""} $name]
    if {![dict exists $design_nets $key]} {
      incr missed
      continue
    }
    incr matched
    set net [dict get $design_nets $key]
    set density [expr {$toggles / ($duration * $unit_ns)}]
    set duty [expr {double($high) / $duration}]
    set pins [get_pins -quiet -of_objects $net]
    if {$pins ne ""} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
    set ports [get_ports -quiet -of_objects $net]
    if {$ports ne ""} {
      set_power_activity -input_ports $ports -density $density -duty $duty
    }
  }
  close $channel
  if {$duration <= 0 || $matched == 0} {
    fail "no nets of scope $scope in $file"
  }
  puts [format "Toggle rates of %d nets from %s over %.1f us, %d names not in the design" \
    $matched [file tail $file] [expr {$duration * $unit_ns / 1000.0}] $missed]
}

proc read_activity {file scope} {
  if {[string match *.saif $file]} {
    read_toggle_rates $file $scope
  } else {
    must "activity of $scope in [file tail $file]" [list read_vcd -nets -scope $scope $file]
  }

  # Hold the activity to the share of pins that the power check asks of a run
  with_output_to_variable text {report_activity_annotation}
  set own 0
  set none 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> source count]} {
      if {$source eq "unannotated"} {
        set none $count
      } else {
        incr own $count
      }
    }
  }
  if {$own + $none == 0} {
    fail "no pin counts in the activity report"
  }
  set share [expr {100.0 * $own / ($own + $none)}]
  puts [format "Activity on %.1f%% of %d pins" $share [expr {$own + $none}]]
  if {$share < $::env(IR_LEAST_ACTIVITY_PCT)} {
    fail [format "activity on only %.1f%% of the pins of $scope" $share]
  }
}

proc total_power {} {
  with_output_to_variable text {report_power -digits 4}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
    fail "no total in the power report"
  }
  return $watts
}

# Energy of one access at each SRAM clock pin, by the enables that its
# Liberty names, in joules
proc access_energies {master} {
  foreach lib $::env(IR_LIBS) {
    set channel [open $lib r]
    set text [read $channel]
    close $channel
    if {![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text]} {
      continue
    }
    if {![regexp {internal_power\s+unit\s*:\s*"1e-12 \* J/toggle} $text]} {
      fail "$lib gives internal power in a unit other than 1e-12 J a toggle"
    }
    set energies [dict create]
    foreach port {A B} {
      set start [string first "pin(${port}_CLK)" $text]
      if {$start < 0} {
        fail "no ${port}_CLK in $lib"
      }
      set end [string first "pin(" $text [expr {$start + 4}]]
      set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
      foreach {- condition energy} [regexp -all -inline {when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([0-9.eE+-]+)\)} $group] {
        dict set energies $port [string map {" " ""} $condition] [expr {$energy * 1e-12}]
      }
    }
    return $energies
  }
  fail "no Liberty of $master among the libraries read"
}

# The timer takes the enables of an SRAM access as independent, while the
# design ties each port's memory enable to its read or write enable, which
# puts SRAM power at about a quarter. Each SRAM's power is therefore its
# access energy at the measured rate of enabled clock edges, with the
# switching and leakage that the timer finds.
proc sram_powers {} {
  set powers [dict create]
  foreach inst [get_cells -quiet * -filter "ref_name =~ $::env(IR_SRAM_CELLS)"] {
    set master [get_property $inst ref_name]
    if {![info exists ::energies($master)]} {
      set ::energies($master) [access_energies $master]
    }
    set access 0.0
    foreach port {A B} {
      foreach signal {CLK MEN WEN REN} {
        set pin [get_pins -of_objects $inst -filter "lib_pin_name == ${port}_$signal"]
        lassign [get_property $pin activity] density($signal) duty($signal)
      }
      if {$duty(WEN) == 0 && $duty(REN) == 0} {
        continue
      }
      set condition "${port}_MEN&[expr {$duty(WEN) > 0 ? "" : "!"}]${port}_WEN&[expr {$duty(REN) > 0 ? "" : "!"}]${port}_REN"
      if {![dict exists $::energies($master) $port $condition]} {
        fail "no access energy of $master for $condition"
      }
      set energy [dict get $::energies($master) $port $condition]
      set access [expr {$access + $energy * $density(CLK) / 2.0 * $duty(MEN)}]
    }
    with_output_to_variable text [list report_power -instances $inst -digits 6]
    set name [get_full_name $inst]
    if {![regexp -line {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+$} [lindex [split [string trim $text] "\n"] end] -> internal switching leakage total]} {
      fail "no power of $name"
    }
    dict set powers $name [list [expr {$access + $switching + $leakage}] $total]
  }
  return $powers
}

# Total power with the SRAMs' own figures, which also become the grid's
proc level_power {} {
  set total [total_power]
  set srams [sram_powers]
  dict for {name pair} $srams {
    lassign $pair own timer
    set total [expr {$total - $timer + $own}]
    set_pdnsim_inst_power -inst $name -power $own
  }
  if {[dict size $srams] > 0} {
    set own 0.0
    set timer 0.0
    dict for {name pair} $srams {
      set own [expr {$own + [lindex $pair 0]}]
      set timer [expr {$timer + [lindex $pair 1]}]
    }
    puts [format "SRAMs: %d at %.3f mW by access rate, %.3f mW by the timer" [dict size $srams] [expr {$own * 1e3}] [expr {$timer * 1e3}]]
  }
  return $total
}

# Worst drop of a rail and the drop at each named instance, from the voltage
# of every instance pin. A rail fed at its feed points also writes the
# current of every grid segment, from which each feed point's current is summed.
proc rail_drop {net vsrc instances} {
  set csv $::out_dir/[string tolower $net].csv
  set currents $::out_dir/[string tolower $net]_current.csv
  file delete $currents
  set command [list analyze_power_grid -net $net -voltage_file $csv]
  if {$vsrc ne ""} {
    lappend command -vsrc $vsrc -enable_em -em_outfile $currents
  } else {
    lappend command -source_type FULL
  }
  if {[catch {uplevel #0 $command} result]} {
    fail "analysis of $net: $result"
  }
  if {$vsrc ne "" && ![file isfile $currents]} {
    fail "the analysis of $net wrote no segment currents to $currents"
  }
  set level [expr {$net eq "VDD" ? $::supply : 0.0}]
  set worst 0.0
  set worst_at ""
  set at_instances [dict create]
  set channel [open $csv r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {abs($level - $volts)}]
    if {$drop > $worst || ($drop == $worst && [string match FILLER* $worst_at])} {
      set worst $drop
      set worst_at "$instance ($x, $y)"
    }
    if {$instance in $instances} {
      dict set at_instances $instance $drop
    }
  }
  close $channel
  foreach instance $instances {
    if {![dict exists $at_instances $instance]} {
      fail "no $net voltage at $instance"
    }
  }
  return [list $worst $worst_at $at_instances]
}

# Points where the rail's TopMetal2 straps at the given x cross its bar
proc feed_points {rail xs} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail "no net $rail"
  }
  set bar ""
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal1" && [$box getDX] > [$box getDY]} {
        if {$bar eq "" || [$box yMax] > [$bar yMax]} {
          set bar $box
        }
      } elseif {$layer eq "TopMetal2"} {
        lappend straps $box
      }
    }
  }
  if {$bar eq ""} {
    fail "no TopMetal1 bar of $rail"
  }
  set y [expr {([$bar yMin] + [$bar yMax]) / 2}]
  set points {}
  foreach x $xs {
    set at [expr {round($x * $dbu)}]
    set found 0
    foreach box $straps {
      if {[$box xMin] <= $at && $at <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        set found 1
        break
      }
    }
    if {!$found} {
      fail [format "no TopMetal2 strap of %s crosses its bar at x %.2f um" $rail $x]
    }
    lappend points $x [format %.2f [expr {double($y) / $dbu}]]
  }
  puts "Feed points of $rail: $points"
  return $points
}

set results [open $out_dir/results.txt w]
set scopes $::env(IR_SCOPES)
set copies $::env(IR_COPIES)
foreach rail {VDD VSS} {
  set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
}

if {$role eq "partition"} {
  # Take each copy's own activity, and analyze the grid with the busiest
  foreach scope $scopes copy $copies {
    read_activity $::env(IR_ACTIVITY) $scope
    set power($copy) [level_power]
    puts [format "Power of %s: %.3f mW" $copy [expr {$power($copy) * 1e3}]]
    puts $results "power $copy $power($copy)"
  }
  set busiest [lindex $copies 0]
  foreach copy $copies {
    if {$power($copy) > $power($busiest)} {
      set busiest $copy
    }
  }
  if {$busiest ne [lindex $copies end]} {
    read_activity $::env(IR_ACTIVITY) [lindex $scopes [lsearch $copies $busiest]]
    level_power
  }
  puts $results "analyzed $busiest $power($busiest)"

  # Feed the grid over its TopMetal1 pins, as the top does
  foreach rail {VDD VSS} {
    lassign [rail_drop $rail "" {}] worst worst_at
    puts [format "%s drop %.2f mV (%.3f%%) at %s, %s activity" $rail [expr {$worst * 1e3}] \
      [expr {100.0 * $worst / $supply}] $worst_at $busiest]
    puts $results "drop $rail $worst"
  }
} else {
  read_activity $::env(IR_ACTIVITY) [lindex $scopes 0]
  set own [level_power]
  puts [format "Power of the top's own cells and SRAMs: %.3f mW" [expr {$own * 1e3}]]
  puts $results "power top $own"

  # Load each partition with its own run's power, which its view lacks
  set total $own
  foreach {copy watts} $::env(IR_INSTANCE_POWER) {
    set_pdnsim_inst_power -inst $copy -power $watts
    set total [expr {$total + $watts}]
  }
  puts [format "Power with the partitions: %.3f mW" [expr {$total * 1e3}]]
  puts $results "power total $total"

  # Feed each rail only at its north-edge points. The bar is found in the
  # layout, so that the points follow the die's height.
  foreach rail {VDD VSS} {
    set vsrc $out_dir/[string tolower $rail].vsrc
    set channel [open $vsrc w]
    foreach {x y} [feed_points $rail $::env(IR_FEED_X_$rail)] {
      puts $channel "$x,$y,$::env(IR_FEED_SIZE),[expr {$rail eq "VDD" ? $supply : 0.0}]"
    }
    close $channel
    lassign [rail_drop $rail $vsrc $copies] worst worst_at at_copies
    puts [format "%s drop %.2f mV (%.3f%%) at %s" $rail [expr {$worst * 1e3}] \
      [expr {100.0 * $worst / $supply}] $worst_at]
    puts $results "drop $rail $worst"
    dict for {copy drop} $at_copies {
      puts [format "%s drop at %s %.2f mV (%.3f%%)" $rail $copy [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}]]
      puts $results "pins $rail $copy $drop"
    }
  }
}
close $results
puts "Results in $out_dir/results.txt"

if {$window eq "shift"} {
  source [file join [file dirname [info script]] decap_groups.tcl]
}
