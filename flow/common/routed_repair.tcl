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

# Keep the reset nets of a top as global routing buffered them. Buffering
# them for their neighbours' coupling, which no limit asks for, moved their
# buffers by up to 1.3 mm on the routed derivative top and strung the reset
# to a partition through 41 buffers, 2.4 ns over its bound.
set reset_list {}
if {[info exists ::env(RESET_BUFFER_CELLS)]} {
  source $::env(FLOW_COMMON_DIR)/reset_nets.tcl
  set reset_list [get_nets [reset_nets $::env(RESET_BUFFER_CELLS)]]
  puts "Routed repair: [llength $reset_list] reset nets kept"
  set_dont_touch $reset_list
}
repair_design -cap_margin $::env(ECO_CAP_MARGIN)
if {[llength $reset_list] > 0} {
  unset_dont_touch $reset_list
}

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
