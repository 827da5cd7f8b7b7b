# Voxel bank antenna diodes

source $::env(FLOW_COMMON_DIR)/library.tcl

# Put a diode by each input pin, so that the gates behind it stay protected
# however long the top's wire to the pin is. Sign-off judges antennas at the
# top on the partition's abstract alone.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [dbu_to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set core [$block getCoreArea]
set added 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {max([$box xMin], [$core xMin])}]
  set y [expr {max([$box yMin], [$core yMin])}]
  set inst [odb::dbInst_create $block $diode "diode_[string map {\[ _ \] {}} [$term getName]]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr added
}
global_connect
detailed_placement
check_placement_legal
puts "Added $added antenna diodes by the input pins"
