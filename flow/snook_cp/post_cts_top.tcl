# Snook-CP shift skew of the ring tree

source $::env(FLOW_COMMON_DIR)/library.tcl

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_mean {pattern} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical $pattern] {
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    flow_fail "no clock arrival at $pattern"
  }
  return [expr {$total / $count}]
}

proc crossing_hold {} {
  set paths [find_timing_paths -path_delay min -corner fast \
    -from [get_pins -hierarchical $::env(CORE_PATH)u_control_ring.committed_set*/CLK] \
    -to [get_pins -hierarchical $::env(CORE_PATH)u_control_ring.core_set*/D]]
  return [get_property [lindex $paths 0] slack]
}

# In shift both trees run from scan_clk, so sign-off times the ring-to-core
# crossing for hold within one clock, while the tree builder balances the two
# trees as separate clocks. Delay the ring tree's root until the crossing
# keeps the hold margin at the fast corner, so that hold repair need not
# buffer its 312 D pins, and stop before the ring tree lags the core tree
# there by more than SHIFT_TREE_SKEW, which bounds the paths the other way.
# The ring clock is asynchronous to the core clock in the functional modes
# and its ports count from its own mean arrival, so the delay costs no budget.
set bound $::env(SHIFT_TREE_SKEW)
set margin $::env(HOLD_SLACK_MARGIN)
set core_path $::env(CORE_PATH)
set ring_mux [[ord::get_db_block] findInst ${core_path}u_test_clocking.u_mux_ring.u_cell]
set added 0
while 1 {
  set launch [pin_mean ${core_path}u_control_ring.committed_set*/CLK]
  set capture [pin_mean ${core_path}u_control_ring.core_set*/CLK]
  set skew [expr {$capture - $launch}]
  set hold [crossing_hold]
  puts [format "Shift crossing: launch %.3f ns, capture %.3f ns, skew %.3f ns, worst hold %.3f ns, %d root buffers" \
    $launch $capture $skew $hold $added]
  if {$hold >= $margin || $skew < -$bound || $added >= $::env(SHIFT_TREE_BUFFERS)} {
    break
  }

  # Add one buffer ahead of the tree's first cells. The kept mux takes no
  # buffer at its own output pin, so the buffer goes before its loads.
  set loads {}
  foreach iterm [[[$ring_mux findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  insert_buffer -load_pins $loads -buffer_cell $::env(SHIFT_TREE_BUFFER) \
    -buffer_name shift_skew_ring -net_name shift_skew_ring
  incr added
  estimate_parasitics -placement
}
if {$hold < $margin} {
  puts [format "WARNING: the shift crossing's hold stays %.3f ns after %d root buffers" $hold $added]
}
