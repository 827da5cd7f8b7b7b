# Snook-CP stagger trim on the routed top

source $::env(FLOW_COMMON_DIR)/library.tcl
source $::env(FLOW_COMMON_DIR)/decap.tcl

# Repair capacitance, setup and hold on the extracted wires before the trims
# are measured, because the trims must see the final clock tree
source $::env(FLOW_COMMON_DIR)/routed_repair.tcl

# The shift stagger's steps follow the top's clock tree and the routes of the
# bank clocks, which move from one layout to the next by up to 0.15 ns. The
# trims that placement puts behind each line are therefore measured on the
# routed, extracted layout and chosen again here, a few cells at a time.
set block [ord::get_db_block]
set db [ord::get_db]
set ::least_step 1.0
set ::widest_window 10.0
set ::trim_cells [dict create]
foreach entry $::env(STAGGER_TRIM_CELLS) {
  lassign [split $entry :] name fast slow
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    flow_fail "no trim cell $name"
  }
  dict set ::trim_cells $name [list $fast $slow [dbu_to_um [$master getWidth]]]
}

# Measure the steps at both corners, each in a session of its own, on this
# layout's extracted wires
proc measure_steps {tag} {
  set base $::env(RESULTS_DIR)/stagger_$tag
  write_db $base.odb
  write_def $base.def
  set steps [dict create]
  foreach corner {fast slow} {
    set log $::env(LOG_DIR)/5_2_stagger_${tag}_$corner.log
    set ::env(EXTRACT_CORNER) $corner
    set ::env(EXTRACT_DEF) $base.def
    set ::env(EXTRACT_SPEF) ${base}_$corner.spef
    set ::env(EXTRACT_LEFS) "$::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)"
    set ::env(EXTRACT_RULES) $::env(RCX_RULES)
    if {[catch {exec $::env(EXTRACT_EXE) -no_splash -threads $::env(NUM_CORES) \
        -exit $::env(FLOW_COMMON_DIR)/extract.tcl > $log.extract 2>@1}]} {
      flow_fail "extraction for the stagger at $corner failed, see $log.extract"
    }
    set ::env(STAGGER_CORNER) $corner
    set ::env(STAGGER_DB) $base.odb
    set ::env(STAGGER_SPEF) ${base}_$corner.spef
    set ::env(STAGGER_LIBS) $::env(STAGGER_LIBS_$corner)
    catch {exec $::env(OPENROAD_EXE) -no_splash -threads $::env(NUM_CORES) \
      -exit $::env(STAGGER_SCRIPT) > $log 2>@1}
    set source [open $log r]
    set text [read $source]
    close $source
    set sizes [regexp -all -inline -line {^Step \S+ to \S+\s+(-?[0-9.]+) ns} $text]
    if {[llength $sizes] != 8} {
      flow_fail "no stagger steps at $corner in $log"
    }
    set values {}
    foreach {line size} $sizes {
      lappend values $size
    }
    dict set steps $corner $values
  }
  file delete $base.odb $base.def ${base}_fast.spef ${base}_slow.spef
  return $steps
}

proc trim_delay {cells corner} {
  set index [expr {$corner eq "fast" ? 0 : 1}]
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [lindex [dict get $::trim_cells $cell] $index]}]
  }
  return $total
}

proc trim_width {cells} {
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [lindex [dict get $::trim_cells $cell] 2]}]
  }
  return $total
}

# Every trim of up to five cells that fits the line's row, longest cells first
proc trim_menu {room} {
  set names [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::trim_cells $b] 0] > [lindex [dict get $::trim_cells $a] 0] ? 1 : -1}
  }}} [dict keys $::trim_cells]]
  set menu {{}}
  set frontier {{}}
  for {set size 1} {$size <= 5} {incr size} {
    set next {}
    foreach trim $frontier {
      set start [expr {[llength $trim] == 0 ? 0 : [lsearch -exact $names [lindex $trim end]]}]
      foreach name [lrange $names $start end] {
        set candidate [concat $trim [list $name]]
        if {[trim_width $candidate] <= $room} {
          lappend next $candidate
          lappend menu $candidate
        }
      }
    }
    set frontier $next
  }
  return $menu
}

# Cells of a line and its trim, in order from its input
proc line_cells {bank} {
  set cells {}
  for {set stage 0} {$stage < 4} {incr stage} {
    set inst [[ord::get_db_block] findInst "$::env(CORE_PATH)u_test_clocking.u_line_bank$bank.g_stage\[$stage\].u_cell"]
    if {$inst eq "NULL"} {
      flow_fail "no stage $stage in stagger line $bank"
    }
    lappend cells $inst
  }
  set net [[[lindex $cells end] findITerm X] getNet]
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match stagger_trim_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    lappend cells $next
    set net [[$next findITerm X] getNet]
  }
  return $cells
}

# Pick each line's trim for the widest of the two margins: the least fast
# step over 1.0 ns and the slow window under 10 ns. For each least step in
# turn, every line takes the trim that reaches it with the least slow delay.
proc choose_trims {steps trims rooms} {
  set options {}
  for {set bank 0} {$bank < 4} {incr bank} {
    set fast [expr {[lindex [dict get $steps fast] $bank] - [trim_delay [lindex $trims $bank] fast]}]
    set slow [expr {[lindex [dict get $steps slow] $bank] - [trim_delay [lindex $trims $bank] slow]}]
    set choices {}
    foreach trim [trim_menu [lindex $rooms $bank]] {
      lappend choices [list [expr {$fast + [trim_delay $trim fast]}] [expr {$slow + [trim_delay $trim slow]}] $trim]
    }
    lappend options $choices
  }
  set best {}
  set best_margin -1e9
  foreach choices $options {
    foreach choice $choices {
      set floor [lindex $choice 0]
      set picked {}
      set window 0.0
      set least 1e9
      foreach line $options {
        set pick {}
        foreach candidate $line {
          if {[lindex $candidate 0] >= $floor - 1e-9 && ($pick eq {} || [lindex $candidate 1] < [lindex $pick 1])} {
            set pick $candidate
          }
        }
        if {$pick eq {}} {
          set picked {}
          break
        }
        lappend picked $pick
        set window [expr {$window + [lindex $pick 1]}]
        set least [expr {min($least, [lindex $pick 0])}]
      }
      if {$picked eq {}} {
        continue
      }
      set margin [expr {min($least - $::least_step, $::widest_window - $window)}]
      if {$margin > $best_margin + 1e-6} {
        set best_margin $margin
        set best $picked
      }
    }
  }
  set result {}
  foreach pick $best {
    lappend result [lindex $pick 2]
  }
  return [list $result $best_margin]
}

# Replace a line's trim, placed from the end of its last delay cell
proc set_trim {bank trim round} {
  set cells [line_cells $bank]
  set stages [lrange $cells 0 3]
  set last [lindex $stages end]
  set tap [[[lindex $cells end] findITerm X] getNet]

  # Free the line's cells and nets for the edit
  foreach inst $cells {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
  foreach old [lrange $cells 4 end] {
    set inner [[$old findITerm A] getNet]
    odb::dbInst_destroy $old
    if {$inner ne "NULL" && $inner ne $tap && [llength [$inner getITerms]] <= 1} {
      odb::dbNet_destroy $inner
    }
  }
  set driver [$last findITerm X]
  if {[$driver getNet] ne "NULL"} {
    $driver disconnect
  }
  set box [$last getBBox]
  set x [$box xMax]
  set y [$box yMin]
  set orient [$last getOrient]
  set added {}
  set count 0
  foreach cell $trim {
    set name stagger_trim_bank${bank}_r${round}_$count
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
    set inner [odb::dbNet_create [ord::get_db_block] ${name}_in]
    $driver connect $inner
    [$inst findITerm A] connect $inner
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    set driver [$inst findITerm X]
    lappend added $inst
    incr count
  }
  $driver connect $tap
  foreach inst [concat $stages $added] {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  return $added
}

# Room behind each line's delay cells, up to the row's east end
proc trim_room {bank} {
  set last [lindex [line_cells $bank] 3]
  set box [$last getBBox]
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      return [dbu_to_um [expr {[$row_box xMax] - [$box xMax]}]]
    }
  }
  flow_fail "no row under stagger line $bank"
}

proc trim_names {trims} {
  return [join [lmap trim $trims {expr {$trim eq {} ? {none} : [join $trim ,]}}] { }]
}

# Measure, choose and route again until the trims settle. The cells' delays
# in a line differ from the table by a few tens of picoseconds, so a choice
# that was measured before ends the search, and the best measured trims stay.
set rooms {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend rooms [trim_room $bank]
}
set measured [dict create]
set settling 0
for {set round 1} {1} {incr round} {
  set steps [measure_steps $round]
  set trims {}
  for {set bank 0} {$bank < 4} {incr bank} {
    lappend trims [lmap inst [lrange [line_cells $bank] 4 end] {[$inst getMaster] getName}]
  }
  set fast [dict get $steps fast]
  set window [tcl::mathop::+ {*}[dict get $steps slow]]
  set margin [expr {min([tcl::mathfunc::min {*}$fast] - $::least_step, $::widest_window - $window)}]
  dict set measured [lmap trim $trims {lsort $trim}] [list $margin $trims]
  puts [format "Stagger round %d with trims %s: fast steps %s ns, slow window %.3f ns, margin %.3f ns" $round \
    [trim_names $trims] [join [lmap size $fast {format %.3f $size}] " "] $window $margin]
  if {$settling} {
    break
  }

  lassign [choose_trims $steps $trims $rooms] chosen predicted
  if {$chosen eq {}} {
    flow_fail "no trims reach a step of $::least_step ns"
  }
  if {[dict exists $measured [lmap trim $chosen {lsort $trim}]] || $round >= $::env(STAGGER_TRIM_ROUNDS)} {
    set best_margin -1e9
    dict for {key entry} $measured {
      if {[lindex $entry 0] > $best_margin} {
        lassign $entry best_margin chosen
      }
    }
    if {[lmap trim $chosen {lsort $trim}] eq [lmap trim $trims {lsort $trim}]} {
      puts "Stagger trims kept: [trim_names $trims]"
      break
    }
    puts "Stagger trims back to [trim_names $chosen], the best measured"
    set settling 1
  } else {
    puts [format "Stagger trims now %s, for a margin of %.3f ns either way" [trim_names $chosen] $predicted]
  }

  # Swap the trims, let legalisation move what they now cover, and route the
  # nets of every cell that was added or moved
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set changed {}
  for {set bank 0} {$bank < 4} {incr bank} {
    if {[lsort [lindex $chosen $bank]] ne [lsort [lindex $trims $bank]]} {
      lappend changed {*}[set_trim $bank [lindex $chosen $bank] $round]
      lappend changed [lindex [line_cells $bank] 3]
    }
  }
  clear_decap_under $changed
  detailed_placement
  global_connect
  check_placement_legal
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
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
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_stagger_drc.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_stagger_drc.rpt -verbose 1
  }
}
