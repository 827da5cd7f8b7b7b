# Snook-CP views

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set folder $::env(VIEWS_DIR)

# Write the netlist once
if {![file exists $folder/snook_cp.v]} {
  write_verilog $folder/snook_cp.v
  puts "Netlist written to $folder/snook_cp.v"
}

# Write the mode's constraints with the tree built, so that the port delays
# carry the reference pins of the final tree
set ::clock_tree_built 1
set mode $::env(VIEWS_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_sdc $::env(PROJECT_DIR)/constraints/snook_cp/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $folder/snook_cp.$mode.sdc
puts "Constraints of mode $mode written to $folder/snook_cp.$mode.sdc"
