# Congestion picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Route the layout again on the flow's layer adjustments, which the DEF does
# not carry, and draw the routing congestion over it
source $::env(PICTURE_LAYERS)
global_route -allow_congestion
set image $::env(PICTURE_FILE)
gui::show "
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Misc/Instances/Blockages} visible false
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -width $::env(PICTURE_WIDTH) $image
" false
puts "Picture written to $image"
