# Cells kept as built

# Keep the clock muxes, the reset bypass muxes and the shift stagger lines
# from every repair, because the delay cells look like buffers and would be
# removed. The reset muxes' output nets stay free for buffering.
set core_path $::env(CORE_PATH)
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match "${core_path}u_test_clocking.*" $name] || [string match "${core_path}u_*_reset.u_bypass.u_cell" $name]} {
    $inst setDoNotTouch 1
  }
}
