# Layout picture

# Read the views named in the environment
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw macros, pins and the cells' density, without the supply grid, which
# would cover them
set image $::env(PICTURE_FILE)
set width $::env(PICTURE_WIDTH)
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Instances/Blockages} visible false
  gui::set_display_controls {Heat Maps/Placement Density} visible true
  gui::set_display_controls {Misc/Instances/Names} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -width $width $image
" false
puts "Picture written to $image"
