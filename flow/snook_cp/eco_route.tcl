# Metal-only ECO route

set flow_common [file normalize [file join [file dirname [info script]] .. common]]
source $flow_common/library.tcl

proc eco_fail {message} {
  puts "ECO-ROUTE-FAIL: $message"
  exit 1
}

foreach name {ECO_ROUTE_LEFS ECO_ROUTE_DEF ECO_ROUTE_NETS ECO_ROUTE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    eco_fail "$name is not set"
  }
}
if {[info exists ::env(ECO_ROUTE_THREADS)] && $::env(ECO_ROUTE_THREADS) ne ""} {
  set_thread_count $::env(ECO_ROUTE_THREADS)
}
if {[info exists ::env(ECO_ROUTE_REPORTS)] && $::env(ECO_ROUTE_REPORTS) ne ""} {
  set reports $::env(ECO_ROUTE_REPORTS)
} else {
  set reports [file rootname $::env(ECO_ROUTE_OUT)]_reports
}
file mkdir $reports
set start [clock milliseconds]

# Read the patched layout
foreach lef $::env(ECO_ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the touched nets
set touched [dict create]
set source [open $::env(ECO_ROUTE_NETS) r]
foreach line [split [read $source] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    # Accept bus names written without the DEF escapes
    set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$net eq "NULL"} {
    eco_fail "touched net $name is not in $::env(ECO_ROUTE_DEF)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    eco_fail "touched net $name is a supply or special net"
  }
  dict set touched [$net getName] $net
}
close $source
if {[dict size $touched] == 0} {
  eco_fail "no touched nets in $::env(ECO_ROUTE_NETS)"
}
puts "Touched nets: [dict size $touched]"

# Route every touched net from nothing, so that no stale wire survives
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    puts "Removing the old wiring of $name"
    odb::dbWire_destroy [$net getWire]
  }
}

# Hold every other net as special wiring. The router moves routed neighbours
# to make way, clock trunks included, but leaves special wiring alone, so each
# shape and via is copied exactly and kept for a comparison after routing.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held [dict create]
set held_shapes 0
set route_layers {Metal2 Metal3 Metal4}
set keep_outs {}
set rule_shapes {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special_wire $via \
          [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        set layer [$via getName]
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        set layer [[$shape getTechLayer] getName]
        if {[$net getNonDefaultRule] ne "NULL" && $layer in $route_layers} {
          set spacing [[[$net getNonDefaultRule] getLayerRule [$shape getTechLayer]] getSpacing]
          lappend rule_shapes [list [$net getName] $layer $spacing [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    odb::dbWire_destroy $wire
    incr held_shapes [llength $shapes]
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  dict set held [$net getName] [list $net [lsort $shapes]]
}
puts "Held as special wiring: [dict size $held] nets, $held_shapes shapes and vias"

# Keep the clock nets' wider spacing. The router keeps only the default
# spacing from special wiring, so each wire of a net with a non-default rule
# gets an obstruction around it, as wide as the rule's spacing beyond the
# default. Metal1 is left open for the pins beside the clock pins.
foreach entry $rule_shapes {
  lassign $entry name layer_name spacing x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  set extra [expr {$spacing - [$layer getSpacing]}]
  if {$extra > 0} {
    lappend keep_outs [odb::dbObstruction_create $block $layer \
      [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]]
  }
}
puts "Keep-outs around wires with a non-default rule: [llength $keep_outs]"

# Record the cells, which a metal-only change leaves as they are
proc cell_list {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $cells]
}
set cells_before [cell_list $block]

# Route globally on Metal2 to Metal4 with the flow's layer adjustments
set top_layer [lindex $route_layers end]
set ::env(MIN_ROUTING_LAYER) [lindex $route_layers 0]
set ::env(MAX_ROUTING_LAYER) $top_layer
source $flow_common/layers.tcl
global_route -critical_nets_percentage 0 -verbose

# Route in detail below Metal5. Antennas are cured by metal bridges alone,
# because the default cure may add diodes and this change adds no cell.
set drc_report $reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer $top_layer \
  -bridge_antennas -no_timing -verbose 1
set elapsed [expr {([clock milliseconds] - $start) / 1000.0}]

set failures {}

# Check that no cell was added, removed, moved or swapped
if {[cell_list $block] ne $cells_before} {
  lappend failures "the router changed cells, which a metal-only change must not"
}

# Check that every held net kept its exact shapes
set moved {}
dict for {name entry} $held {
  lassign $entry net shapes
  set now {}
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      lappend now [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $now] ne $shapes} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  lappend failures "[llength $moved] held nets changed during routing: [lrange $moved 0 9]"
}

# Count the markers in a report, and those that name a touched net
proc count_markers {report_file touched} {
  if {![file exists $report_file]} {
    return {0 0}
  }
  set report [open $report_file r]
  set text [read $report]
  close $report
  if {[string trim $text] eq ""} {
    return {0 0}
  }
  # A report in a form not known here counts as one marker on a touched net
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers == 0} {
    return {1 1}
  }
  set ours 0
  foreach marker [split [string map [list "violation type:" \x01] $text] \x01] {
    foreach word [regexp -all -inline {net:\S+} $marker] {
      if {[dict exists $touched [string range $word 4 end]]} {
        incr ours
        break
      }
    }
  }
  return [list $markers $ours]
}

# Check the router's markers. Those between held wiring and the keep-outs are
# there by design, so only markers on a touched net count.
lassign [count_markers $drc_report $touched] markers ours
puts "Router markers: $ours on touched nets, [expr {$markers - $ours}] between held wiring and keep-outs"
if {$ours > 0} {
  lappend failures "$ours DRC markers on touched nets in $drc_report"
}
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

# Check the rules again over the touched nets and 5 um around them
set area {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL" || [set box [$wire getBBox]] eq "NULL"} {
    continue
  }
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$area eq {}} {
    set area $corners
  } else {
    set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
      [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
  }
}
if {$area ne {}} {
  set margin [um_to_dbu 5]
  lassign $area x1 y1 x2 y2
  set check_box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  drt::check_drc -output_file $reports/area_drc.rpt -box $check_box
  set checked [lindex [count_markers $reports/area_drc.rpt $touched] 0]
  puts "DRC check of the touched area ([join [lmap value $check_box {dbu_to_um $value}] { }] um): $checked markers"
  if {$checked > 0} {
    lappend failures "$checked DRC markers around the touched nets in $reports/area_drc.rpt"
  }
}

# Check for opens while only the touched nets carry ordinary wiring
utl::redirectStringBegin
set wiring_faults [check_wiring -verbose]
set wiring_report [utl::redirectStringEnd]
if {$wiring_faults > 0} {
  set faults [lsearch -all -inline -not -regexp [split [string trim $wiring_report] \n] {^\[}]
  lappend failures "$wiring_faults wiring faults on the touched nets: [join [lrange $faults 0 9] {; }]"
}

# Check the touched wires against the spacing of the non-default rules
set wires {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $shape_iterator begin [$net getWire]
  while {[$shape_iterator next $shape]} {
    if {![$shape isVia]} {
      lappend wires [list $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
set crowded {}
if {$area ne {}} {
  foreach entry $rule_shapes {
    lassign $entry rule_net layer spacing x1 y1 x2 y2
    if {$x2 < [lindex $check_box 0] || $x1 > [lindex $check_box 2] || $y2 < [lindex $check_box 1] || $y1 > [lindex $check_box 3]} {
      continue
    }
    foreach wire $wires {
      lassign $wire name wire_layer a1 b1 a2 b2
      if {$wire_layer ne $layer} {
        continue
      }
      set dx [expr {max($a1 - $x2, $x1 - $a2, 0)}]
      set dy [expr {max($b1 - $y2, $y1 - $b2, 0)}]
      if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
        dict set crowded "$name to $rule_net on $layer" 1
      }
    }
  }
}
if {[dict size $crowded] > 0} {
  lappend failures "touched wires inside a non-default spacing: [join [lrange [dict keys $crowded] 0 9] {; }]"
}

# Check each touched net's wiring, layers and antenna ratios
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set table {}
dict for {name net} $touched {
  set wire [$net getWire]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$wire eq "NULL" && $pins < 2} {
    lappend table [format "%-32s %4d %9s  %s" $name $pins - "one pin, nothing to route"]
    continue
  }
  if {$wire eq "NULL"} {
    lappend failures "touched net $name has no wiring"
    lappend table [format "%-32s %4d %9s  %s" $name $pins - unrouted]
    continue
  }
  set layers [dict create]
  set high [dict create]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getTopLayer] getName]
      set used [$via getName]
    } else {
      set layer [[$shape getTechLayer] getName]
      set used $layer
    }
    dict incr layers $used
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      dict set high $used 1
    }
  }
  if {[dict size $high] > 0} {
    lappend failures "touched net $name has wiring above $top_layer: [join [dict keys $high] {, }]"
  }
  set violations [check_antennas -net $name]
  if {$violations > 0} {
    check_antennas -net $name -verbose
    lappend failures "touched net $name has $violations antenna violations"
  }
  lappend table [format "%-32s %4d %9.1f  %s" $name $pins [dbu_to_um [$wire getLength]] \
    [join [lsort [dict keys $layers]] { }]]
}
puts [format "%-32s %4s %9s  %s" net pins "wire (um)" "layers and vias"]
puts [join $table \n]

# Let the held nets go back to plain nets without wiring. The DEF writer
# cannot write a special rectangle that is odd in both directions, and
# the splice takes only the touched nets from this layout.
dict for {name entry} $held {
  set net [lindex $entry 0]
  $net destroySWires
  $net clearSpecial
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
}

# Write the routed layout, or keep a failed one aside for a look
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "ECO-ROUTE-FAIL: $failure"
  }
  write_def $reports/failed.def
  eco_fail "[llength $failures] checks failed, layout kept as $reports/failed.def"
}
write_def $::env(ECO_ROUTE_OUT)
puts [format "ECO route clean: %d nets on %s and below, no DRC marker, no antenna violation, %.1f s" \
  [dict size $touched] $top_layer $elapsed]
