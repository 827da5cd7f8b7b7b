# Snook-CP core reset branch to the south channel

source $::env(FLOW_COMMON_DIR)/library.tcl

# The core reset's synchronizer stands where placement puts it, near the
# middle of the die, and the repairs string its net through the band. The
# registers fixed in the south channel take their clock near the root of the
# tree, so the release reaches them last and latest against their edge. Give
# them a branch of their own from the bypass mux, through one buffer at the
# channel's mouth, which the later repairs buffer on from there.
set block [ord::get_db_block]
set db [ord::get_db]
set core_path $::env(CORE_PATH)
set mux [$block findInst ${core_path}u_core_reset.u_bypass.u_cell]
if {$mux eq "NULL"} {
  flow_fail "no core reset bypass mux ${core_path}u_core_reset.u_bypass.u_cell"
}
set root_net [[$mux findITerm X] getNet]
set west_edge [[[$block findInst ${core_path}g_bank.u_bank2] getBBox] xMax]
set east_edge [[[$block findInst ${core_path}g_bank.u_bank3] getBBox] xMin]
set mouth [[[$block findInst ${core_path}g_bank.u_bank2] getBBox] yMax]

# Find the fixed registers in the channel whose reset comes from the mux
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $west_edge || [$box xMax] > $east_edge || [$box yMax] > $mouth} {
    continue
  }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/RESET_B]
  set fanin [lmap cell [get_fanin -to $pin -flat -only_cells] {get_full_name $cell}]
  if {[lsearch -exact $fanin [$mux getName]] >= 0} {
    lappend pins $reset
  }
}
if {[llength $pins] == 0} {
  flow_fail "no fixed register in the south channel takes the core reset"
}

# Connect them to a new net from one buffer at the channel's mouth
set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] reset_branch_buffer]
set branch [odb::dbNet_create $block reset_branch_net]
[$buffer findITerm A] connect $root_net
[$buffer findITerm X] connect $branch
foreach reset $pins {
  $reset disconnect
  $reset connect $branch
}
$buffer setLocation [expr {($west_edge + $east_edge) / 2}] $mouth
$buffer setPlacementStatus PLACED
global_connect
detailed_placement
puts "Core reset branch: [llength $pins] reset pins in the south channel through reset_branch_buffer"
