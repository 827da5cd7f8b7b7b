# After the top's power grid

# Turn TopMetal2 back to its preferred direction now that its straps are drawn
[[ord::get_db_tech] findLayer TopMetal2] setDirection HORIZONTAL

source $::env(FLOW_COMMON_DIR)/post_power_grid.tcl

# Upright straps of a net on one layer, as centre and width in microns
proc upright_straps {net_name layer_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box getDY] > [$box getDX]} {
        lappend straps [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [$box getDX]]]
      }
    }
  }
  return [lsort -unique -real -index 0 $straps]
}

# Centre line of a net's bar in the north moat
proc bar_centre {net_name} {
  set die [[ord::get_db_block] getDieArea]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDX] > [$die dx] / 2} {
        return [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  flow_fail "no bar of $net_name in the north moat"
}

# Name the chip grid's feed points, five a rail. Each power tap is on the
# lattice strap nearest the middle of one fifth of the north edge, and its
# ground tap on the next ground strap toward the die's centre line.
set die_width [dbu_to_um [[[ord::get_db_block] getDieArea] dx]]
set power_straps [lsearch -all -inline -exact -real -index 1 [upright_straps VDD TopMetal2] $::env(PG_TOP_STRAP_WIDTH)]
set ground_straps [upright_straps VSS TopMetal2]
set power_taps {}
set ground_taps {}
for {set part 0} {$part < 5} {incr part} {
  set target [expr {($part + 0.5) * $die_width / 5}]
  set power ""
  foreach strap $power_straps {
    set x [lindex $strap 0]
    if {$power eq "" || abs($x - $target) < abs($power - $target) - 0.001} {
      set power $x
    }
  }
  set ground ""
  foreach strap $ground_straps {
    set x [lindex $strap 0]
    if {$power < $die_width / 2 ? $x > $power && ($ground eq "" || $x < $ground) : $x < $power && ($ground eq "" || $x > $ground)} {
      set ground $x
    }
  }
  if {$power eq "" || $ground eq ""} {
    flow_fail "no supply strap pair near [format %.2f $target] um on the north edge"
  }
  lappend power_taps [format %.2f $power]
  lappend ground_taps [format %.2f $ground]
}
puts "Supply taps on TopMetal2: VDD at x [join $power_taps {, }] um, y [format %.2f [bar_centre VDD]] um"
puts "Supply taps on TopMetal2: VSS at x [join $ground_taps {, }] um, y [format %.2f [bar_centre VSS]] um"
