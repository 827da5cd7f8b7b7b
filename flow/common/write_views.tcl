# Top level views

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set folder $::env(VIEWS_DIR)
set name $::env(VIEWS_NAME)

# Write the netlist once
if {![file exists $folder/$name.v]} {
  write_verilog $folder/$name.v
  puts "Netlist written to $folder/$name.v"
}

# Write the mode's constraints with the tree built, so that the port delays
# carry the reference pins of the final tree
set ::clock_tree_built 1
set mode $::env(VIEWS_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_sdc $::env(VIEWS_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $folder/$name.$mode.sdc
puts "Constraints of mode $mode written to $folder/$name.$mode.sdc"
