# Voxel bank scan chains

set chain_count $::env(SCAN_CHAINS)
set in_ports {}
set out_ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend in_ports "scan_in\[$chain\]"
  lappend out_ports "scan_out\[$chain\]"
}

# Start the chains at the middle of the scan ports
set block [ord::get_db_block]
set xs {}
set ys {}
foreach port [concat $in_ports $out_ports] {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set origin [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

set flops [scan_flops]
set chains [scan_order $flops [balanced_sizes [llength $flops] $chain_count] $origin [um_to_dbu 60]]

# Join the chains and write them out
set elements {}
set lengths {}
foreach chain $chains in_port $in_ports out_port $out_ports {
  scan_connect $chain $in_port $out_port
  lappend elements [lmap inst $chain {scan_element $inst}]
  lappend lengths [llength $chain]
}
report_chain_balance $lengths
write_scan_handoff $elements $in_ports $out_ports $::env(WORK_HOME)/scan
