# After the clock tree

source $::env(FLOW_COMMON_DIR)/library.tcl
source $::env(FLOW_COMMON_DIR)/read_registers.tcl

# Read the constraints again with the tree built, so that the port delays
# count from the registers' mean clock arrival rather than the clock port
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Planned late arrival of the SRAM read-data registers' clock
#
# The read from A_CLK through the macro's clock-to-output (6.95 ns at the
# slow corner with the 5% derate) into a scan flop (setup about 0.35 ns)
# needs 7.56 ns of the 7.69 ns period with the 0.26 ns uncertainty, which
# leaves about 0.13 ns for the data wire, the skew between A_CLK and the
# register's clock pin and the derate on their unshared clock path. The
# registers stand at the pins, so the wire is short; the rest is bought with
# a late clock on the read registers' own branch: they capture read_clock_
# target ns after A_CLK at the slow corner.
#
# The bound is the time that the stage the read register launches can give
# away: in a lane, the forward select and the saturating increment into the
# write stage, and the credit count. That stage's worst setup slack after
# the tree, with the registers at the pins and before the late branch, is
# 1.45 to 1.75 ns at the slow corner (1.24 ns least on the extracted final
# layout with the branch in place). A bound of 0.50 ns keeps at least 0.7 ns
# of it in hand for routing and the repairs. At the top the same bound
# covers the ingress's FIFO head word (its launched stage had 5.0 ns) and
# the output merge's pnt_tdata, whose launched path is the output port's
# budget (1.6 ns). Below, a bound larger than a launched stage's slack stops
# the flow. scripts/read_clock_check.tcl reads both numbers from here and
# holds the layout to [0, bound] at both corners.
set ::read_clock_target 0.25
set ::read_clock_bound 0.50

set read_ports [read_ports]
if {[llength $read_ports] > 0} {
  set read_faults [read_net_faults $read_ports]
  if {$read_faults ne ""} {
    puts [join $read_faults "\n"]
    flow_fail "[llength $read_faults] read-data nets carry buffers or logic before the tree's repair"
  }
  report_read_lateness $read_ports $::read_clock_bound "Before the late branch: "
  foreach port $read_ports {
    set launched [read_launched_slack $port slow]
    puts [format "Launched stage of %s: worst setup slack %.3f ns against the bound %.2f ns" \
      [dict get $port name] $launched $::read_clock_bound]
    if {$launched ne "" && $launched < $::read_clock_bound} {
      flow_fail "the read clock bound $::read_clock_bound ns exceeds the slack of the stage that [dict get $port name]'s read registers launch ($launched ns)"
    }
  }
  # A buffer of the tree's kind drives the registers' clock pins, with a
  # delay cell of the kit ahead of it where that buffer alone is not late
  # enough
  set read_cells [build_read_late_branch $read_ports $::read_clock_target $::read_clock_bound \
    sg13g2_buf_4 {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
  puts "Read clock branches: $read_cells cells inserted"
  detailed_placement
  estimate_parasitics -placement
  if {[report_read_lateness $read_ports $::read_clock_bound "After the late branch: "] > 0} {
    flow_fail "read clock lateness outside \[0, $::read_clock_bound\] ns"
  }
}
report_clock_tree_summary $::env(REPORTS_DIR)/4_clock_tree.rpt

# Repair setup, then hold at both corners
repair_timing_helper
detailed_placement
check_placement_legal

if {[llength $read_ports] > 0} {
  set read_ports [read_ports]
  set read_faults [read_net_faults $read_ports]
  if {$read_faults ne ""} {
    puts [join $read_faults "\n"]
    flow_fail "[llength $read_faults] read-data nets took a buffer in the tree's repair"
  }
  report_read_lateness $read_ports $::read_clock_bound "After repair: "
  foreach port $read_ports {
    puts [format "Launched stage of %s after repair: worst setup slack %.3f ns" \
      [dict get $port name] [read_launched_slack $port slow]]
  }
}

report_clocked_timing $::env(REPORTS_DIR)/4_cts_paths.rpt
save_stage_def 4_1_cts
