# After the clock tree

source $::env(FLOW_LEVEL_DIR)/post_cts_top.tcl
source $::env(FLOW_LEVEL_DIR)/reset_branch.tcl
source $::env(FLOW_COMMON_DIR)/post_cts.tcl

# Mean clock arrival of the top's registers of one clock, earliest edge
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    flow_fail "no register clock arrival of $clock"
  }
  return [expr {$total / $count}]
}

# Worst hold slack at the fast corner out of a partition into the top's
# registers, or from the top into the partition
proc partition_hold {bank side} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $bank] -filter "direction == $side"] {
    if {[get_full_name $pin] ne "$bank/clk"} {
      lappend pins $pin
    }
  }
  if {$side eq "output"} {
    set paths [find_timing_paths -path_delay min -corner fast -from [get_clocks clk] -through $pins]
  } else {
    set paths [find_timing_paths -path_delay min -corner fast -from [get_clocks clk] -to $pins]
  }
  if {[llength $paths] == 0} {
    flow_fail "no timed path at the $side pins of $bank"
  }
  return [get_property [lindex $paths 0] slack]
}

# Report the clock at each partition's pin and its hold margins
proc partition_report {tag} {
  set line {}
  for {set bank 0} {$bank < 4} {incr bank} {
    set name $::env(CORE_PATH)g_bank.u_bank$bank
    lappend line [format "bank %d clock pin %.3f ns, hold out %.3f in %.3f" $bank \
      [get_property [get_pins $name/clk] arrival_min_rise] [partition_hold $name output] [partition_hold $name input]]
  }
  puts [format "%s: top registers at %.3f ns at the fast corner; %s" $tag [mean_register_arrival clk] [join $line {; }]]
}

# Route the layout and check the tree on the routes. The tree and its repair
# see the wires as the placement estimates them, and global routing takes the
# long trunks of this die on other layers and ways, so the partitions' clock
# pins move against the top's registers (release 3.0's top put 183 hold
# buffers behind partition outputs for that). The repair is done again here
# on the routes. The global route stage routes from scratch, where the trunks
# can still move, which the partitions' clock legs below leave room for.
partition_report "Clock on the placement's wires"
lassign $::env(TREE_ROUTING_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
source $::env(FLOW_LEVEL_DIR)/routing_layers.tcl
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing
partition_report "Clock on the global routes"

# Delay each partition's functional clock by buffers on the clock leg of its
# mux, so that the shift clock and its stagger stay as they are, until the
# hold of its outputs into the top's registers and of the top's paths into it
# are about even. Both feed registers beside the partition's pins, so their
# hold is mostly the skew, and the long trunks up the channel still move it
# from one global route to the next, by up to 0.3 ns at the fast corner. An
# even split leaves both sides the widest room for that. Stop early where the
# outputs already keep the hold margin and the guard. The buffers are kept
# from the repairs, which would otherwise take them out again.
set margin $::env(HOLD_SLACK_MARGIN)
set step $::env(PARTITION_CLOCK_STEP)
set target [expr {$margin + $::env(PARTITION_CLOCK_GUARD)}]
for {set bank 0} {$bank < 4} {incr bank} {
  set name $::env(CORE_PATH)g_bank.u_bank$bank
  set mux [[ord::get_db_block] findInst $::env(CORE_PATH)u_test_clocking.u_mux_bank$bank.u_cell]
  if {$mux eq "NULL"} {
    flow_fail "no clock mux of bank $bank"
  }
  set added 0
  while {$added < $::env(PARTITION_CLOCK_BUFFERS)} {
    set out [partition_hold $name output]
    set in [partition_hold $name input]
    if {$out >= $target || $out >= $in - $step || $in < $margin + $step} {
      break
    }
    global_route -start_incremental
    $mux setDoNotTouch 0
    set buffer [insert_buffer -load_pins [get_pins [$mux getName]/A0] -buffer_cell $::env(PARTITION_CLOCK_BUFFER) \
      -buffer_name partition_clock_bank$bank -net_name partition_clock_bank$bank]
    $mux setDoNotTouch 1
    set_dont_touch $buffer
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    incr added
  }
  if {$added > 0} {
    puts [format "Bank %d: %d buffers on its functional clock leg, hold out %.3f ns, in %.3f ns" $bank $added \
      [partition_hold $name output] [partition_hold $name input]]
  }
}

# Check the read clock branches on the routes
if {[llength $read_ports] > 0 && [report_read_lateness $read_ports $::read_clock_bound "On the global routes: "] > 0} {
  flow_fail "read clock lateness outside \[0, $::read_clock_bound\] ns on the global routes"
}

# Repair setup, then hold at both corners, on the routes
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement_legal
estimate_parasitics -global_routing
partition_report "Clock on the global routes after repair"

report_clock_tree_summary $::env(REPORTS_DIR)/4_clock_tree_routed.rpt
report_clocked_timing $::env(REPORTS_DIR)/4_cts_routed_paths.rpt
save_stage_def 4_1_cts
