# Own checks listed as open

# Read the rows of the pending list that name this level's own checks, as
# LEVEL.CHECK with no colon, each with its reason
proc load_pending {level} {
  set rows [dict create]
  if {![info exists ::env(CHECK_PENDING)] || ![file exists $::env(CHECK_PENDING)]} {
    return $rows
  }
  set source [open $::env(CHECK_PENDING) r]
  foreach line [split [read $source] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set key [lindex [split $line] 0]
    if {[string first : $key] >= 0 || ![string match "$level.*" $key]} {
      continue
    }
    dict set rows [string range $key [string length "$level."] end] [string trim [string range $line [string length $key] end]]
  }
  close $source
  return $rows
}

# Print one check. A failing check with a pending row is open and not counted
# as a failure; a passing check with a pending row fails, since the row must go.
proc report {passed name detail} {
  global failures pending open_checks
  if {![info exists open_checks]} {
    set open_checks 0
  }
  if {![info exists pending]} {
    set pending [dict create]
  }
  if {$passed && [dict exists $pending $name]} {
    puts [format "FAIL %-22s %s, but signoff/pending still lists it" $name $detail]
    incr failures
  } elseif {$passed} {
    puts [format "PASS %-22s %s" $name $detail]
  } elseif {[dict exists $pending $name]} {
    puts [format "OPEN %-22s %s (pending: %s)" $name $detail [dict get $pending $name]]
    incr open_checks
  } else {
    puts [format "FAIL %-22s %s" $name $detail]
    incr failures
  }
}

# Close the run: fail on any failure, and name what stays open
proc report_end {subject} {
  global failures open_checks
  set open [expr {[info exists open_checks] ? $open_checks : 0}]
  if {$failures > 0} {
    puts "$subject: $failures checks failed, $open open"
    exit 1
  }
  if {$open > 0} {
    puts "$subject: every other check passed, $open open as signoff/pending lists"
  } else {
    puts "$subject: every check passed"
  }
}
