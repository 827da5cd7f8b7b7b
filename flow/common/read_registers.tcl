# SRAM read-data registers
#
# An SRAM's read sets the clock: its clock-to-output takes most of the
# period, and the register that captures the read data has only the rest for
# its wire, its setup and the clock skew between the macro's read clock pin
# and its own clock pin. The procedures here find those registers by query,
# with no instance names, stand them at the macro's read-data pins, keep
# buffers off their data nets, give their clock branch a planned late
# arrival, and measure it. Both levels use them: the partition's lane SRAMs
# and the top's FIFO and output-merge SRAMs.
#
# A read port is a pair of pin names of the macro's master: a read-data bus
# and its clock. The port whose read-data pins drive nets with loads is the
# read port; the other port's bus is left open. READ_PORTS overrides the
# pairs as "DATA_BUS CLOCK_PIN ...".

source $::env(FLOW_COMMON_DIR)/library.tcl

proc read_port_pairs {} {
  if {[info exists ::env(READ_PORTS)] && $::env(READ_PORTS) ne ""} {
    return $::env(READ_PORTS)
  }
  return {A_DOUT A_CLK B_DOUT B_CLK}
}

# Name of an STA object as the reports print it
proc read_name {object} {
  return [get_full_name $object]
}

proc read_is_register {cell} {
  return [expr {[get_property $cell is_sequential] && ![get_property $cell is_macro]
                && ![get_property $cell is_memory] && ![get_property $cell is_clock_gate]}]
}

proc read_is_repeater {cell} {
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc read_input_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  return $loads
}

proc read_output_pin {cell} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

# The registers behind one read-data net: a list of {data_pin repeaters},
# where repeaters are the buffers and inverters between the macro's pin and
# the register, empty when the register's data net is the pin's own. A load
# that is neither register nor repeater is listed with the word logic.
proc read_trace_loads {net {repeaters {}}} {
  set found {}
  foreach load [read_input_loads $net] {
    set cell [get_cells -of_objects $load]
    if {[read_is_register $cell]} {
      lappend found [list $load $repeaters]
    } elseif {[read_is_repeater $cell] && [llength $repeaters] < 4} {
      set out [read_output_pin $cell]
      set next [expr {$out eq "" ? "" : [get_nets -quiet -of_objects $out]}]
      if {$next ne ""} {
        lappend found {*}[read_trace_loads $next [concat $repeaters [list $cell]]]
      }
    } else {
      lappend found [list $load logic]
    }
  }
  return $found
}

# Every SRAM read port with loads: a list of dicts with the keys
#   macro  (odb instance), name, port (data bus name), clock (STA pin),
#   reads  (list of dicts: pin (macro's STA pin), net, register (STA cell or
#           empty), data (register's STA data pin or the logic load), path
#           (repeaters between them, or "logic"))
proc read_ports {} {
  set ports {}
  foreach macro [block_macros] {
    set cell [sta::db_inst_to_sta $macro]
    foreach {bus clock_name} [read_port_pairs] {
      set reads {}
      foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin direction] ne "output" ||
            ![string match "${bus}\\\[*" [get_property $pin name]]} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        foreach load [read_trace_loads $net] {
          lassign $load data path
          set register [expr {$path eq "logic" ? "" : [get_cells -of_objects $data]}]
          lappend reads [dict create pin $pin net $net register $register data $data path $path]
        }
      }
      if {$reads eq ""} {
        continue
      }
      set clock ""
      foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin name] eq $clock_name} {
          set clock $pin
        }
      }
      if {$clock eq ""} {
        flow_fail "[read_name $cell]: read port $bus has no clock pin $clock_name"
      }
      lappend ports [dict create macro $macro name [read_name $cell] port $bus clock $clock reads $reads]
    }
  }
  return $ports
}

# The clock pin of a register
proc read_register_clock_pin {register} {
  foreach pin [get_pins -quiet -of_objects $register] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Faults of the read-data nets: a register behind repeaters or a load that
# is no register. Each is a line of text.
proc read_net_faults {ports} {
  set faults {}
  foreach port $ports {
    foreach read [dict get $port reads] {
      set pin [read_name [dict get $read pin]]
      set path [dict get $read path]
      if {$path eq "logic"} {
        lappend faults "$pin drives [read_name [dict get $read data]], which is no register"
      } elseif {$path ne ""} {
        lappend faults "$pin reaches [read_name [dict get $read data]] through [join [lmap cell $path {read_name $cell}] {, }]"
      }
    }
  }
  return $faults
}

# ---------------------------------------------------------------------------
# Placement at the pins

# Lower-left corners and extents of what a register may not overlap: the
# macros grown by the row halo, which cut_rows takes the rows from, the hard
# placement blockages and the standard cells already fixed
proc read_obstacles {halo} {
  set boxes {}
  set grow [um_to_dbu $halo]
  foreach macro [block_macros] {
    set box [$macro getBBox]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && [$inst isFixed]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc read_box_free {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 0
    }
  }
  return 1
}

# The side of the macro that a pin lies on: S, N, W or E
proc read_pin_side {macro iterm} {
  set box [$macro getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distances [list [expr {$y - [$box yMin]}] S [expr {[$box yMax] - $y}] N \
                      [expr {$x - [$box xMin]}] W [expr {[$box xMax] - $x}] E]
  set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  return [list $best $x $y]
}

# Best legal spot for a cell of width w and height h near the pin (x, y) on
# the macro's side: the row nearest the pin edge that lies clear of the
# macro's halo, at the site nearest the pin. Returns {row x y cost} or {}.
proc read_best_spot {macro side px py w h boxes reach} {
  set box [$macro getBBox]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    set ry [$rbox yMin]
    if {[$rbox yMax] - $ry != $h} {
      continue
    }
    # Rows on the pin side only, within reach of the edge
    switch $side {
      S { if {$ry + $h > [$box yMin] || [$box yMin] - ($ry + $h) > $reach} continue }
      N { if {$ry < [$box yMax] || $ry - [$box yMax] > $reach} continue }
      W - E { if {abs($ry + $h / 2 - $py) > $reach} continue }
    }
    switch $side {
      S - N { set target [expr {$px - $w / 2}] }
      W { set target [expr {[$box xMin] - $w}] }
      E { set target [expr {[$box xMax]}] }
    }
    set site [[$row getSite] getWidth]
    set x0 [$rbox xMin]
    set x1 [expr {[$rbox xMax] - $w}]
    if {$x1 < $x0} {
      continue
    }
    set snapped [expr {$x0 + round(double($target - $x0) / $site) * $site}]
    set snapped [expr {min(max($snapped, $x0), $x1 - ($x1 - $x0) % $site)}]
    # Nearest free site, searching outward from the snapped one
    for {set step 0} {$step * $site <= $reach} {incr step} {
      set done 0
      foreach x [lsort -unique [list [expr {$snapped - $step * $site}] [expr {$snapped + $step * $site}]]] {
        if {$x < $x0 || $x > $x1} {
          continue
        }
        if {![read_box_free [list $x $ry [expr {$x + $w}] [expr {$ry + $h}]] $boxes]} {
          continue
        }
        set cost [expr {abs($x + $w / 2 - $px) + abs($ry + $h / 2 - $py)}]
        if {$best eq "" || $cost < [lindex $best 3]} {
          set best [list $row $x $ry $cost]
        }
        set done 1
      }
      if {$done} {
        break
      }
    }
  }
  return $best
}

# Stand every read-data register at its macro's read-data pin, fixed, on a
# legal site of the row that faces the pin outside the macro's halo, and keep
# repair buffers off the data net. Runs once the macros are placed and before
# global placement. A buffer that synthesis left in a read-data path is
# removed first.
proc place_read_registers {} {
  set halo [expr {[info exists ::env(MACRO_ROW_HALO)] ? $::env(MACRO_ROW_HALO) : 0}]
  set reach [um_to_dbu [expr {[info exists ::env(READ_REGISTER_REACH)] ? $::env(READ_REGISTER_REACH) : 60}]]
  set ports [read_ports]

  set repeaters {}
  foreach port $ports {
    foreach read [dict get $port reads] {
      set path [dict get $read path]
      if {$path ne "logic"} {
        foreach cell $path {
          if {[get_property $cell is_buffer]} {
            lappend repeaters [read_name $cell]
          }
        }
      }
    }
  }
  set repeaters [lsort -unique $repeaters]
  if {[llength $repeaters] > 0} {
    puts "Removing [llength $repeaters] buffers from read-data nets: $repeaters"
    remove_buffers {*}$repeaters
    set ports [read_ports]
  }
  set faults [read_net_faults $ports]
  if {$faults ne ""} {
    puts [join $faults "\n"]
    flow_fail "[llength $faults] read-data pins do not drive a register directly"
  }

  set boxes [read_obstacles $halo]
  set placed 0
  foreach port $ports {
    set macro [dict get $port macro]
    set far 0
    set count 0
    # Take the pins in order along the edge, so that neighbours pack
    set reads {}
    foreach read [dict get $port reads] {
      set iterm [sta::sta_to_db_pin [dict get $read pin]]
      lassign [read_pin_side $macro $iterm] side px py
      lappend reads [list $px $py $side $read]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $reads]] {
      lassign $entry px py side read
      set register [dict get $read register]
      set inst [sta::sta_to_db_inst $register]
      if {[$inst isFixed]} {
        continue
      }
      set master [$inst getMaster]
      set spot [read_best_spot $macro $side $px $py [$master getWidth] [$master getHeight] $boxes $reach]
      if {$spot eq ""} {
        flow_fail "no free site for [read_name $register] within reach of [read_name [dict get $read pin]]"
      }
      lassign $spot row x y cost
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      # The data net takes no repair buffer from here on
      [sta::sta_to_db_net [dict get $read net]] setDoNotTouch 1
      set far [expr {max($far, [dbu_to_um $cost])}]
      incr count
      incr placed
    }
    puts [format "Read registers of %s (%s): %d fixed at the pins, farthest %.1f um from its pin" \
      [dict get $port name] [dict get $port port] $count $far]
  }
  puts "Read registers placed: $placed, their data nets dont_touch"
  return $placed
}

# ---------------------------------------------------------------------------
# Clock arrivals

# Latest rising-edge arrival of the clock at a pin in one scene (ns)
proc read_clock_arrival {pin scene} {
  utl::redirectStringBegin
  report_arrival -scene $scene -digits 4 $pin
  set text [utl::redirectStringEnd]
  set latest ""
  foreach {all early late} [regexp -all -inline {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  if {$latest eq ""} {
    flow_fail "no clock arrival at [read_name $pin] in scene $scene: $text"
  }
  return $latest
}

# Arrival differences of a port's registers against its clock pin in one
# scene: {min max mean count clock_arrival}
proc read_port_lateness {port scene} {
  set base [read_clock_arrival [dict get $port clock] $scene]
  set values {}
  foreach read [dict get $port reads] {
    set register [dict get $read register]
    if {$register eq ""} {
      continue
    }
    set clock [read_register_clock_pin $register]
    lappend values [expr {[read_clock_arrival $clock $scene] - $base}]
  }
  if {$values eq ""} {
    return [list 0 0 0 0 $base]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$sum / [llength $values]}] [llength $values] $base]
}

# Worst setup slack of the paths that a port's read registers launch, in
# the slow scene
proc read_launched_slack {port scene} {
  set registers {}
  foreach read [dict get $port reads] {
    if {[dict get $read register] ne ""} {
      lappend registers [dict get $read register]
    }
  }
  set worst ""
  foreach path [find_timing_paths -from $registers -path_delay max -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc read_scenes {} {
  set names {}
  foreach scene [sta::scenes] {
    lappend names [$scene name]
  }
  return $names
}

# Print the lateness of every read port in every scene, and return the
# number outside [0, bound]
proc report_read_lateness {ports bound {label ""}} {
  set outside 0
  foreach port $ports {
    foreach scene [read_scenes] {
      lassign [read_port_lateness $port $scene] low high mean count base
      set verdict [expr {$low < 0 || $high > $bound ? "outside" : "inside"}]
      if {$verdict eq "outside"} {
        incr outside
      }
      puts [format "%sRead clock lateness %s %s %s: %d registers, %s at %.3f ns, min %+.3f max %+.3f mean %+.3f ns, %s \[0, %.2f\]" \
        $label [dict get $port name] [dict get $port port] $scene $count \
        [get_property [dict get $port clock] name] $base $low $high $mean $verdict $bound]
    }
  }
  return $outside
}

# ---------------------------------------------------------------------------
# The late branch

# Give each port's read registers a late clock arrival of about target ns
# against the port's clock pin in the slow scene, never more than bound,
# by cells inserted in front of their clock pins on the tree's leaf nets.
# Each leaf net's read registers get a driver of their own (driver_cell, so
# that their clock slew stays that of a tree buffer), and where that is not
# late enough, a delay cell of delay_cells ahead of it, the one that comes
# nearest the target. The inserted cells are dont_touch, so that no later
# repair takes them out.
proc build_read_late_branch {ports target bound driver_cell delay_cells} {
  set scene slow
  if {"slow" ni [read_scenes]} {
    set scene [lindex [read_scenes] 0]
  }
  set tolerance 0.04
  set inserted 0
  set index 0
  foreach port $ports {
    # Group the registers' clock pins by the leaf net that drives them
    set groups [dict create]
    foreach read [dict get $port reads] {
      set register [dict get $read register]
      if {$register eq ""} {
        continue
      }
      set clock [read_register_clock_pin $register]
      dict lappend groups [read_name [get_nets -of_objects $clock]] $clock
    }
    set base [read_clock_arrival [dict get $port clock] $scene]
    dict for {net pins} $groups {
      set stages {}
      set now [read_group_lateness $pins $base $scene]
      if {[lindex $now 0] >= $target - $tolerance} {
        puts [format "Read clock branch %s: %d registers already %+.3f ns late, nothing inserted" $net [llength $pins] [lindex $now 2]]
        continue
      }
      set location [read_pins_center $pins]
      set driver [insert_buffer -buffer_cell $driver_cell -load_pins $pins -location $location \
        -buffer_name read_late_${index} -net_name read_late_${index}]
      incr index
      lappend stages $driver
      estimate_parasitics -placement
      set now [read_group_lateness $pins $base $scene]
      if {[lindex $now 2] < $target - $tolerance} {
        # A delay cell ahead of the driver; try each and keep the nearest
        set input [read_buffer_input $driver]
        set delay [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $input] \
          -location $location -buffer_name read_late_${index} -net_name read_late_${index}]
        incr index
        lappend stages $delay
        set best ""
        foreach cell $delay_cells {
          replace_cell $delay [lindex [get_lib_cells */$cell] 0]
          estimate_parasitics -placement
          lassign [read_group_lateness $pins $base $scene] low high mean
          if {$high > $bound} {
            continue
          }
          set miss [expr {abs($mean - $target)}]
          if {$best eq "" || $miss < [lindex $best 1]} {
            set best [list $cell $miss]
          }
        }
        if {$best eq ""} {
          set best [list [lindex $delay_cells 0] 0]
        }
        replace_cell $delay [lindex [get_lib_cells */[lindex $best 0]] 0]
        estimate_parasitics -placement
        set now [read_group_lateness $pins $base $scene]
      }
      foreach stage $stages {
        set_dont_touch $stage
        incr inserted
      }
      puts [format "Read clock branch %s: %d registers behind %s, %+.3f to %+.3f ns late (mean %+.3f)" \
        $net [llength $pins] [join [lmap stage $stages {get_property $stage ref_name}] " > "] {*}$now]
    }
  }
  return $inserted
}

proc read_group_lateness {pins base scene} {
  set values [lmap pin $pins {expr {[read_clock_arrival $pin $scene] - $base}}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

proc read_pins_center {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [$box yMax]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  return [list [dbu_to_um $x] [dbu_to_um $y]]
}

proc read_buffer_input {cell} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] eq "input"} {
      return $pin
    }
  }
  flow_fail "[read_name $cell] has no input"
}
