# Near-range blanking ECO

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set prefix $::env(ECO_SPARE_PREFIX)

proc eco_fail {message} {
  puts "ECO: FAIL $message"
  exit 1
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Index nets and instances by their plain names
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain_name $net] $net
}
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [plain_name $inst] $inst
}

proc find_net {name} {
  if {![dict exists $::nets $name]} {
    eco_fail "no net $name"
  }
  return [dict get $::nets $name]
}

proc find_inst {name} {
  if {![dict exists $::insts $name]} {
    eco_fail "no instance $name"
  }
  return [dict get $::insts $name]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  eco_fail "net [plain_name $net] has no driver"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {dbu} {
  return [format %.1f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Read the edit that the patched netlist calls for
set range_nets {}
set loads {}
set source [open $::env(ECO_EDIT)]
while {[gets $source line] >= 0} {
  switch [lindex $line 0] {
    valid {set valid_net [find_net [lindex $line 1]]}
    range {lappend range_nets [find_net [lindex $line 1]]}
    load {lappend loads [lrange $line 1 2]}
  }
}
close $source
if {![info exists valid_net] || [llength $range_nets] != 8 || [llength $loads] == 0} {
  eco_fail "the edit names no valid net, eight range bits and a load"
}

# Check each load pin still reads the valid register
set load_iterms {}
foreach load $loads {
  lassign $load name pin
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] ne $valid_net} {
    eco_fail "$name/$pin is not on [plain_name $valid_net]; has the edit been made already?"
  }
  lappend load_iterms $iterm
}

set registers {}
foreach net [concat [list $valid_net] $range_nets] {
  lappend registers [driver_inst $net]
}
foreach inst $registers {
  puts "ECO: register [plain_name $inst] at [lmap value [centre $inst] {microns $value}] um"
}

# Find the complete clusters: every gate's inputs on the cluster's own
# tie nets and every output open
set roles {inv_a inv_b buf delay nand_a nand_b nor_a nor_b aoi oai mux xor flop tie_0 tie_1 tie_2 tie_3}
set clusters [dict create]
dict for {name inst} $insts {
  if {[regexp "^(${prefix}_r\\d+_c\\d+_\\d+)_(\\w+)\$" $name -> root role] && $role in $roles} {
    dict set clusters $root $role $inst
  }
}

proc cluster_complete {root members} {
  if {[dict size $members] != [llength $::roles]} {
    return 0
  }
  dict for {role inst} $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match tie_* $role]} {
          if {$net eq "NULL" || [plain_name $net] ne "${root}_${role}_net"} {
            return 0
          }
        } elseif {$net ne "NULL"} {
          return 0
        }
      } elseif {$net eq "NULL" || ![string match "${root}_tie_*_net" [plain_name $net]]} {
        return 0
      }
    }
  }
  return 1
}

set best {}
set best_score {}
set complete 0
dict for {root members} $clusters {
  if {![cluster_complete $root $members]} {
    continue
  }
  incr complete
  set x 0
  set y 0
  dict for {role inst} $members {
    lassign [centre $inst] cell_x cell_y
    incr x $cell_x
    incr y $cell_y
  }
  set x [expr {$x / [dict size $members]}]
  set y [expr {$y / [dict size $members]}]
  set score 0
  foreach inst $registers {
    incr score [distance [list $x $y] [centre $inst]]
  }
  if {$best_score eq {} || $score < $best_score} {
    set best $root
    set best_score $score
    set best_centre [list $x $y]
  }
}
if {$best eq {}} {
  eco_fail "no complete spare cluster"
}
set cluster [dict get $clusters $best]
puts "ECO: $complete complete clusters, taking $best at [lmap value $best_centre {microns $value}] um"
foreach inst $registers {
  puts "ECO: $best is [microns [distance $best_centre [centre $inst]]] um from [plain_name $inst]"
}

# Build the term from the cluster, role by role:
#   bits 4 to 7: two NOR2 and a NAND2 give their OR
#   bits 8 to 11: the AOI with A1 and A2 joined is a NOR2, the MUX with A1
#   joined to S is an OR2, an inverter and a NAND2 give their OR
#   the OAI with the valid bit and an inverter give the term
lassign $range_nets bit4 bit5 bit6 bit7 bit8 bit9 bit10 bit11
set term_nets [dict create]
foreach name {range_4_5_n range_6_7_n range_low range_8_9_n range_10_11 range_10_11_n range_high taken_n taken} {
  set net_name eco_near_${name}
  if {[dict exists $nets $net_name]} {
    eco_fail "net $net_name exists already"
  }
  dict set term_nets $name [odb::dbNet_create $block $net_name]
}
proc term {name} {
  return [dict get $::term_nets $name]
}
set wiring {
  nor_a  {A bit4 B bit5 Y range_4_5_n}
  nor_b  {A bit6 B bit7 Y range_6_7_n}
  nand_a {A range_4_5_n B range_6_7_n Y range_low}
  aoi    {A1 bit8 A2 bit8 B1 bit9 Y range_8_9_n}
  mux    {A0 bit11 A1 bit10 S bit10 X range_10_11}
  inv_a  {A range_10_11 Y range_10_11_n}
  nand_b {A range_8_9_n B range_10_11_n Y range_high}
  oai    {A1 range_low A2 range_high B1 valid Y taken_n}
  inv_b  {A taken_n Y taken}
}

# Release the cells and tie nets that the edit takes, and nothing else
set touched [dict create]
foreach {role pins} $wiring {
  set inst [dict get $cluster $role]
  $inst setDoNotTouch 0
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      dict set touched [plain_name $old] $old
    }
    switch -glob $signal {
      bit* {set net [set $signal]}
      valid {set net $valid_net}
      default {set net [term $signal]}
    }
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched [plain_name $net] $net
    puts "ECO: [plain_name $inst] ([[$inst getMaster] getName]) pin $pin: [expr {$old eq "NULL" ? "open" : [plain_name $old]}] -> [plain_name $net]"
  }
}

# Move the loads from the valid bit to the term
foreach iterm $load_iterms {
  set inst [$iterm getInst]
  $iterm disconnect
  $iterm connect [term taken]
  puts "ECO: [plain_name $inst] ([[$inst getMaster] getName]) pin [[$iterm getMTerm] getName]: [plain_name $valid_net] -> [plain_name [term taken]]"
}

# Remove the wiring of every touched net, which the router draws again
set listing [open $::env(ECO_NETS_OUT) w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set count 0
  foreach iterm [$net getITerms] {
    incr count
  }
  puts $listing $name
  puts "ECO: net $name, $count pins"
}
close $listing
puts "ECO: [dict size $touched] nets to route"

write_def $::env(ECO_DEF_OUT)
puts "ECO: wrote [file tail $::env(ECO_DEF_OUT)]"
