# ECO edit picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Frame the cluster and every pin of the touched nets that this layout has
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set nets {}
set source [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $source]] "\n"] {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
close $source
set boxes {}
foreach inst [$block getInsts] {
  if {[string match "$::env(PICTURE_CLUSTER)_*" [$inst getName]]} {
    lappend boxes [$inst getBBox]
  }
}
foreach net $nets {
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
}
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach box $boxes {
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {$::env(PICTURE_MARGIN) * $units}]
set area [list [expr {($x0 - $margin) / double($units)}] [expr {($y0 - $margin) / double($units)}] \
  [expr {($x1 + $margin) / double($units)}] [expr {($y1 + $margin) / double($units)}]]

# Draw the touched nets in colour over the cells, the cluster marked
set commands "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Nets/Signal} visible false
  gui::set_display_controls {Nets/Clock} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
"
foreach net $nets {
  append commands "select -type Net -name {[$net getName]} -highlight 0\n"
}
append commands "select -type Inst -name {$::env(PICTURE_CLUSTER)_*} -highlight 3\n"
append commands "save_image -area {$area} -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)\n"
gui::show $commands false
puts "Picture written to $::env(PICTURE_FILE)"
