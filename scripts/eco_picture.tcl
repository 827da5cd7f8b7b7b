# ECO edit picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Frame the edited gate and the two rerouted nets
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set box [[$block findInst $::env(PICTURE_INST)] getBBox]
set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
foreach name $::env(PICTURE_NETS) {
  foreach iterm [[$block findNet $name] getITerms] {
    set extent [[$iterm getInst] getBBox]
    lassign $bounds x0 y0 x1 y1
    set bounds [list [expr {min($x0, [$extent xMin])}] [expr {min($y0, [$extent yMin])}] \
      [expr {max($x1, [$extent xMax])}] [expr {max($y1, [$extent yMax])}]]
  }
}
set margin [expr {$::env(PICTURE_MARGIN) * $units}]
lassign $bounds x0 y0 x1 y1
set area [list [expr {($x0 - $margin) / double($units)}] [expr {($y0 - $margin) / double($units)}] \
  [expr {($x1 + $margin) / double($units)}] [expr {($y1 + $margin) / double($units)}]]

set image $::env(PICTURE_FILE)
set commands "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Nets/Signal} visible false
  gui::set_display_controls {Nets/Clock} visible false
  gui::set_display_controls {Misc/Instances/Names} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
"
set color 0
foreach name $::env(PICTURE_NETS) {
  append commands "select -type Net -name {$name} -highlight $color\n"
  incr color
}
append commands "select -type Inst -name {$::env(PICTURE_INST)} -highlight $color\n"
append commands "save_image -area {$area} -width $::env(PICTURE_WIDTH) $image\n"
gui::show $commands false
puts "Picture written to $image"
