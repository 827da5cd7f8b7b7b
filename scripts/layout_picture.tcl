# Layout picture

# Read the views named in the environment
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and the upper supply straps, without the rails
set image $::env(PICTURE_FILE)
set width $::env(PICTURE_WIDTH)
gui::show "
  gui::set_display_controls {Layers/Metal1} visible false
  gui::set_display_controls {Misc/Instances/Names} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -width $width $image
" false
puts "Picture written to $image"
