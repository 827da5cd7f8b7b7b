# Cells kept as built

# Keep the clock muxes and the shift stagger lines from every repair, because
# the delay cells look like buffers and would be removed.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "u_test_clocking.*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
