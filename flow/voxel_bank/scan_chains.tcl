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

set chains [scan_order [scan_flops] $chain_count $origin [um_to_dbu 60]]
foreach chain $chains in_port $in_ports out_port $out_ports {
  scan_connect $chain $in_port $out_port
}
report_chain_balance $chains
write_scan_handoff $chains $in_ports $out_ports $::env(WORK_HOME)/scan
