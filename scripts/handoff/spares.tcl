# Spare cell list of one level

read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# A spare that an ECO has taken drives a net, or reads a net other than
# its cluster's tie nets
proc in_use {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {![string match *_tie_* [$inst getName]] && [llength [$net getITerms]] > 1} {
        return 1
      }
    } elseif {![string match "*_tie_*_net" [$net getName]]} {
      return 1
    }
  }
  return 0
}

set rows {}
set used 0
foreach inst [$block getInsts] {
  if {![string match "$::env(SPARES_PREFIX)_*" [$inst getName]]} {
    continue
  }
  if {[in_use $inst]} {
    incr used
    continue
  }
  lassign [$inst getLocation] x y
  lappend rows [format "%s %s %s %.2f %.2f %s" $::env(SPARES_LEVEL) [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
if {[llength $rows] == 0} {
  puts "FAIL no spare cells in $::env(SPARES_ODB)"
  exit 1
}
set sink [open $::env(SPARES_OUT) w]
foreach row [lsort $rows] {
  puts $sink $row
}
close $sink
puts "Spare cells of $::env(SPARES_LEVEL): [llength $rows], listed in $::env(SPARES_OUT), and $used in use left out"
