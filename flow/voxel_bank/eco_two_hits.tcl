# Two-hit rule ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(FLOW_COMMON_DIR)/library.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set count_register u_frame_sweep.candidate_hits
set release_register output_credits

# Names in the database escape their brackets
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Find the data net of one bit of a register by its name
proc register_data_net {register bit} {
  set pattern "$register\\\[$bit\\\]\$*"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "expected one register $register\[$bit\], found [llength $found]"
  }
  return [[[lindex $found 0] findITerm D] getNet]
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc driven_insts {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}

# Collect the hit count's data nets, which the candidate registers take from
# the swept word
set count_nets {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend count_nets [register_data_net $count_register $bit]
}
set lowest_net [lindex $count_nets 0]
puts "ECO: the count's lowest bit is net [$lowest_net getName]"

# Find the first gate of the zero detect: a NOR or OR gate whose inputs are
# all count bits, one of them the lowest
set detect {}
foreach iterm [$lowest_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
    continue
  }
  if {![regexp {^sg13g2_n?or[0-9]+_} $master]} {
    continue
  }
  set all_count 1
  foreach input [input_iterms $inst] {
    if {[lsearch -exact $count_nets [$input getNet]] < 0} {
      set all_count 0
    }
  }
  if {$all_count && [llength [input_iterms $inst]] > 1} {
    lappend detect $iterm
  }
}
if {[llength $detect] != 1} {
  flow_fail "expected one zero-detect gate on the count's lowest bit, found [llength $detect]"
}
set detect_iterm [lindex $detect 0]
set detect_inst [$detect_iterm getInst]

# Check that the detect reaches the output credit registers, which the early
# release feeds
set frontier [list $detect_inst]
set seen [dict create [$detect_inst getName] 1]
set reaches 0
for {set level 0} {$level < 8 && !$reaches} {incr level} {
  set next {}
  foreach inst $frontier {
    foreach load [driven_insts $inst] {
      set name [plain_name $load]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[string match "$release_register\\\[*" $name] && [[$load getMaster] isSequential]} {
        set reaches 1
      }
      lappend next $load
    }
  }
  set frontier $next
}
if {!$reaches} {
  flow_fail "gate [$detect_inst getName] does not reach the $release_register registers"
}

# Move the lowest bit's input to the next count bit that the gate already
# reads. The input then repeats another one, so the gate detects a count of
# zero or one, and no cell is added or moved.
set other_net {}
for {set bit 1} {$bit < 16 && $other_net eq {}} {incr bit} {
  set net [lindex $count_nets $bit]
  foreach input [input_iterms $detect_inst] {
    if {[$input getNet] eq $net} {
      set other_net $net
    }
  }
}
set pin [[$detect_iterm getMTerm] getName]
puts "ECO: [$detect_inst getName] ([[$detect_inst getMaster] getName]) pin $pin moves from [$lowest_net getName] to [$other_net getName]"
set touched [list $lowest_net $other_net]

global_route -start_incremental
$detect_iterm disconnect
$detect_iterm connect $other_net

# Route the two changed nets again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]} {
  flow_fail "the rerouted nets break the antenna rules"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO: wrote [file tail $::env(RESULTS_DIR)]/6_1_fill.odb"
