# Partition abstract for one corner

# Read only this corner's libraries, so that the view carries this corner's
# clock-to-output and checks
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# Drop set_driving_cell, which names the slow library and would count the
# port driver into every arc of the view
set source [open $::env(ABSTRACT_SDC) r]
set constraints [split [read $source] "\n"]
close $source
set folder [file dirname $::env(ABSTRACT_LIB)]
file mkdir $folder
set stripped $folder/[file rootname [file tail $::env(ABSTRACT_LIB)]].sdc
set sink [open $stripped w]
foreach line $constraints {
  if {![string match "set_driving_cell *" $line]} {
    puts $sink $line
  }
}
close $sink
# Time a routed layout on its extracted wires with the tree propagated, and a
# placed one on estimates
if {[info exists ::env(ABSTRACT_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $stripped
  set_propagated_clock [all_clocks]
  read_spef $::env(ABSTRACT_SPEF)
} else {
  read_sdc $stripped
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Count no source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(ABSTRACT_LIB)]] $::env(ABSTRACT_LIB)
puts "Timing view for corner $corner written to $::env(ABSTRACT_LIB)"

if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  puts "Abstract written to $::env(ABSTRACT_LEF)"
}
