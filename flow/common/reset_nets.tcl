# Reset distribution nets

# Return the names of the nets from the reset ports and the reset
# synchronizers' bypass muxes through the given buffer cells
proc reset_nets {buffer_cells} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {rst_n ring_rst_n} {
    set term [$block findBTerm $port]
    if {$term ne "NULL"} {
      lappend queue [$term getNet]
    }
  }
  foreach mux [get_cells -hierarchical *_reset.u_bypass.u_cell] {
    lappend queue [[[$block findInst [get_full_name $mux]] findITerm X] getNet]
  }
  if {[llength $queue] < 3} {
    flow_fail "found [llength $queue] reset sources, expected both ports and both bypass muxes"
  }

  # Walk forward through the buffers
  set names [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $names [$net getName]]} {
      continue
    }
    dict set names [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $buffer_cells} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return [dict keys $names]
}
