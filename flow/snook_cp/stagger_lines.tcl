# Snook-CP clock muxes and stagger lines

set block [ord::get_db_block]
set db [ord::get_db]
set core_path $::env(CORE_PATH)
set trims $::env(STAGGER_TRIM)
if {[llength $trims] != 4} {
  flow_fail "STAGGER_TRIM needs one entry for each of the four lines"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "no instance $name"
  }
  return $inst
}

# Fix a row of cells from the west end of a channel slot
proc fix_row {insts slot} {
  lassign $slot x y orient
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] == $x && [$box yMin] == $y && [$box xMax] - $x < $width} {
      flow_fail "[llength $insts] cells do not fit the channel row at y [dbu_to_um $y]"
    }
  }
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# Keep every net of a line as drawn, so that neither the tree nor repair
# buffers it
proc keep_nets {insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# Take the slots above the chains' registers, one a line with its trim and
# two for the six clock muxes
set first_row $slot
if {[llength $slots] < $first_row + 6 || 2 * ($first_row + 6) > $::env(CHANNEL_FIXED_ROWS)} {
  flow_fail "the stagger lines need slots $first_row to [expr {$first_row + 5}] within the channel's fixed rows"
}
for {set bank 0} {$bank < 4} {incr bank} {
  set line {}
  for {set stage 0} {$stage < 4} {incr stage} {
    lappend line [find_inst "${core_path}u_test_clocking.u_line_bank$bank.g_stage\[$stage\].u_cell"]
  }

  # Add the line's trim cells behind its last cell, which is kept from edits
  # until the row is fixed again
  set tap [[[lindex $line end] findITerm X] getNet]
  [lindex $line end] setDoNotTouch 0
  set cells [lsearch -all -inline -not -exact [split [lindex $trims $bank] ,] none]
  set count 0
  foreach cell $cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      flow_fail "no trim cell $cell"
    }
    set name stagger_trim_bank${bank}_$count
    set trim [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_in]
    set driver [[lindex $line end] findITerm X]
    $driver disconnect
    $driver connect $inner
    [$trim findITerm A] connect $inner
    [$trim findITerm X] connect $tap
    lappend line $trim
    incr count
  }

  fix_row $line [lindex $slots [expr {$first_row + $bank}]]
  keep_nets $line
  puts "Stagger line $bank: four delay cells and trim [expr {$cells eq {} ? {none} : [join $cells {, }]}]"
}

set muxes {}
foreach group {top ring bank0 bank1 bank2 bank3} {
  lappend muxes [find_inst "${core_path}u_test_clocking.u_mux_$group.u_cell"]
}
fix_row [lrange $muxes 0 3] [lindex $slots [expr {$first_row + 4}]]
fix_row [lrange $muxes 4 5] [lindex $slots [expr {$first_row + 5}]]
