# Flat timing across the partitions

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set period $::env(FLAT_PERIOD)
set out_dir $::env(FLAT_OUT_DIR)
file mkdir $out_dir
puts "Flat timing of mode $mode at the $corner corner, core clock at $period ns"

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Run a reading step and stop on any error
proc must {description command} {
  if {[catch {uplevel #0 $command} result]} {
    fail "$description: $result"
  }
  puts "Read $description"
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}

# Check every input before reading
set partitions $::env(FLAT_PARTITIONS)
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) \
  $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST)]
foreach path $inputs {
  need_file $path
}
if {[llength $partitions] == 0} {
  fail "no partition instances named"
}

# Check that each level's parasitics are the sign-off's of that level: the
# top's name the design that is linked, and the partition's the partitions'
# own cell
proc spef_design {path} {
  if {![file isfile $path]} {
    fail "missing sign-off parasitics $path"
  }
  set channel [open $path r]
  set head [read $channel 2000]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"([^"]+)"} $head -> design]} {
    fail "no *DESIGN line in $path"
  }
  return $design
}
set top_design [spef_design $::env(FLAT_TOP_SPEF)]
set partition_design [spef_design $::env(FLAT_PARTITION_SPEF)]

# Read the cells and macros of the corner
foreach lib $::env(FLAT_LIBS) {
  must "library [file tail $lib]" [list read_liberty $lib]
}

# Link the top with the partition's own netlist under every copy
must "top netlist $::env(FLAT_TOP_NETLIST)" [list read_verilog $::env(FLAT_TOP_NETLIST)]
must "partition netlist $::env(FLAT_PARTITION_NETLIST)" [list read_verilog $::env(FLAT_PARTITION_NETLIST)]
must "design $top_design, linked" [list link_design -hier $top_design]
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    fail "no partition instance $instance in the top netlist"
  }
  if {[get_property $cell ref_name] ne $partition_design} {
    fail "$::env(FLAT_PARTITION_SPEF) holds the parasitics of $partition_design, not of [get_property $cell ref_name]"
  }
}

# Annotate each level's wires
proc read_wires {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::env(FLAT_PARTITIONS) {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
  }
}
must "parasitics of the top and of [llength $partitions] partition copies" read_wires

# Take the port delays from the clock pins that the top's own sign-off took
# as reference in this mode and at this corner. The constraints' helper picks
# the register nearest the mean clock arrival, and with the partitions' netlists
# linked it counts their registers too, where sign-off reads the partitions as
# macros. Release 3.0's flat hold at the fast corner read +0.001 ns at a
# pass-through register against sign-off's +0.070 ns for that reason alone.
set signoff_dir [file dirname [file dirname $::env(FLAT_TOP_SPEF)]]
set corner_name [file rootname [file tail $::env(FLAT_TOP_SPEF)]]
set reference_sdc [file join $signoff_dir timing $mode $corner_name effective.sdc]
if {![file isfile $reference_sdc]} {
  fail "missing the constraints that the top's sign-off read, $reference_sdc"
}
set ::flat_references [dict create]
set channel [open $reference_sdc r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    if {[dict exists $::flat_references $clock] && [dict get $::flat_references $clock] ne $pin} {
      close $channel
      fail "sign-off took two reference pins for $clock in $reference_sdc"
    }
    dict set ::flat_references $clock $pin
  }
}
close $channel
if {[dict size $::flat_references] == 0} {
  fail "no reference pin in $reference_sdc"
}
dict for {clock pin} $::flat_references {
  puts "Port delays of $clock from $pin, as the top's sign-off took them"
}

# Answer the helper's call from the constraints with that pin. The helper is
# sourced by the constraints, so its procedure is replaced once it is read.
proc reference_of {clock} {
  if {![dict exists $::flat_references $clock]} {
    fail "the top's sign-off took no reference pin for $clock"
  }
  set pin [get_pins -quiet [dict get $::flat_references $clock]]
  if {$pin eq ""} {
    fail "no reference pin [dict get $::flat_references $clock] in the flat netlist"
  }
  return [list -clock $clock -reference_pin $pin]
}
rename ::source ::flat_timing_source
proc ::source {args} {
  set code [catch {uplevel 1 [list ::flat_timing_source {*}$args]} result options]
  if {[file tail [lindex $args end]] eq "sdc.tcl"} {
    proc ::at_mean_arrival {clock} {
      return [reference_of $clock]
    }
  }
  return -options $options $result
}

# Read the top's constraints with the tree built
set ::clock_tree_built 1
set ::clk_period $period
must "constraints $::env(FLAT_SDC)" [list read_sdc $::env(FLAT_SDC)]
rename ::source {}
rename ::flat_timing_source ::source
set_propagated_clock [all_clocks]

# Check that the core clock took the period asked for, in the modes that
# define it
set core_clock [get_clocks -quiet clk]
if {$core_clock ne ""} {
  set defined [get_property $core_clock period]
  if {abs($defined - $period) > 0.001} {
    fail "the core clock has a period of $defined ns, not $period ns"
  }
  puts "Core clock period $defined ns"
}

# Read the parasitics again, because the loads that the constraints set after
# a first reading are timed wrongly until then
must "parasitics again after the port loads" read_wires

# Fail on a loaded net without wires. A driver whose net has no load (an
# unused SRAM output or input port) has no wires to extract, so it passes.
# A partition pin on the net counts as a load, because the net goes on in the
# other level.
proc has_load {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input" || [get_property $pin is_hierarchical]} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      return 1
    }
  }
  return 0
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> none]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly]} {
  puts $annotation
  fail "no count of unannotated drivers in the annotation report"
}
puts "Annotation report: $none drivers without parasitics, $partly partly without"
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    fail "unannotated driver $name is not in the design"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [has_load $net]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
set annotation_file $out_dir/unannotated.txt
set channel [open $annotation_file w]
puts $channel [join $unannotated "\n"]
close $channel
puts "Drivers without parasitics: [llength $unannotated] on loaded nets, $unloaded with no load"
if {[llength $unannotated] > 0} {
  puts "Loaded nets without parasitics are listed in $annotation_file"
}

# Count the loaded drivers of the top's own cells and of each copy, to show
# that every copy's parasitics were read under its own path
proc coverage {name drivers} {
  set loaded 0
  foreach driver $drivers {
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [has_load $net]} {
      incr loaded
    }
  }
  if {$name eq "top"} {
    set missing [lsearch -all -inline -not -regexp $::unannotated "^([join $::partitions |])/"]
  } else {
    set missing [lsearch -all -inline -glob $::unannotated $name/*]
  }
  puts [format "Coverage %-8s %6d of %6d loaded drivers annotated" $name [expr {$loaded - [llength $missing]}] $loaded]
  if {$loaded == 0} {
    fail "no loaded drivers in $name"
  }
}

set top_cells [get_cells -quiet * -filter "is_hierarchical == 0"]
set top_drivers [concat [get_pins -quiet -of_objects $top_cells -filter "direction == output"] \
                   [get_ports -quiet -filter "direction == input"]]
coverage top $top_drivers
foreach instance $partitions {
  coverage $instance [get_pins -quiet -of_objects [get_cells -quiet $instance/*] -filter "direction == output"]
}

# Report slack and the worst paths of each side
set paths_file $out_dir/paths.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $paths_file
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $paths_file
set violations_file $out_dir/violations.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -format end -digits 3 > $violations_file
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -format end -digits 3 >> $violations_file

proc slack_of {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 4]
  if {![regexp {(-?[0-9.]+(e-?\d+)?)\s*$} [string trim $text] -> value]} {
    fail "no worst $side slack in '$text'"
  }
  return $value
}

proc total_of {side} {
  with_output_to_variable text [list report_tns -$side -digits 4]
  if {![regexp {(-?[0-9.]+(e-?\d+)?)\s*$} [string trim $text] -> value]} {
    fail "no total negative $side slack in '$text'"
  }
  return $value
}

set setup_worst [slack_of max]
set setup_total [total_of max]
set hold_worst [slack_of min]
set hold_total [total_of min]

# Name the endpoint of the worst path on each side
proc worst_end {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return "-"
  }
  return [get_full_name [get_property $path endpoint]]
}
set setup_end [worst_end max]
set hold_end [worst_end min]

set verdict PASS
set reasons {}
if {$setup_worst < 0} {
  lappend reasons "setup"
}
if {$hold_worst < 0} {
  lappend reasons "hold"
}
if {[llength $unannotated] > 0} {
  lappend reasons "[llength $unannotated] loaded nets unannotated"
}
if {[llength $reasons] > 0} {
  set verdict FAIL
}

# Write the row of this session for the summary table
set row [format "%-6s %-8s %-5s %9.3f %10.3f %9.3f %10.3f %6d %-4s %s | %s" $period $mode $corner \
  $setup_worst $setup_total $hold_worst $hold_total [llength $unannotated] $verdict $setup_end $hold_end]
set channel [open $out_dir/row.txt w]
puts $channel $row
close $channel

puts [format "Setup worst %.3f ns, total %.3f ns, at %s" $setup_worst $setup_total $setup_end]
puts [format "Hold worst %.3f ns, total %.3f ns, at %s" $hold_worst $hold_total $hold_end]
puts "Worst paths in $paths_file, every failing endpoint in $violations_file"
if {$verdict eq "FAIL"} {
  fail "flat timing of $mode at $corner, $period ns: [join $reasons {, }]"
}
puts "PASS flat timing of $mode at $corner, $period ns"
