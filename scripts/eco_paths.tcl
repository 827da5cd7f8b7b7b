# Timing of the ECO's edit

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set nets [get_nets $::env(PATHS_NETS)]
if {[llength $nets] == 0} {
  puts "FAIL no net matches $::env(PATHS_NETS)"
  exit 1
}

# Report the worst setup and hold path through the edit, and the gating
# check at the clock gate that the term enables
proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  set end [get_full_name [$path pin]]
  set start [get_full_name [$path startpoint]]
  return [format "%s ns from %s to %s" [sta::format_time [$path slack] 3] $start $end]
}

puts "Edit $mode $corner setup: [worst max -through $nets]"
puts "Edit $mode $corner hold: [worst min -through $nets]"
set gate [get_pins $::env(PATHS_GATE)]
puts "Gate $mode $corner setup: [worst max -to $gate]"
puts "Gate $mode $corner hold: [worst min -to $gate]"

report_checks -path_delay max -through $nets -fields {slew cap fanout} -digits 3 > $::env(PATHS_OUT)_setup.rpt
report_checks -path_delay min -through $nets -fields {slew cap fanout} -digits 3 > $::env(PATHS_OUT)_hold.rpt
report_checks -path_delay min_max -to $gate -digits 3 > $::env(PATHS_OUT)_gate.rpt
