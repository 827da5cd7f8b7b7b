# Repair on the routed, extracted layout

# Extract the routed wires for the timer
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# Repair pins over their capacitance limit on the extracted wires. The margin
# covers the slow corner's 12% more capacitance, which the extraction rules
# leave out, and the difference between this extraction and sign-off's.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Repair the last setup and hold misses on the extracted wires, since the
# trunks' routes can move the clock arrivals from what global routing saw,
# then the capacitance of every net, the new buffers' included
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_design -cap_margin $::env(ECO_CAP_MARGIN)

# Find the cells that the repair added or resized
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "Capacitance and timing repair changed [llength $changed] cells"

# Place the new cells where decap stood, and route their nets again
clear_decap_under $changed
detailed_placement
global_connect
check_placement_legal
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "Routing [dict size $nets] nets again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1

# Repair antennas that the new wires made
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
}
