# Before detailed routing

source $::env(FLOW_COMMON_DIR)/library.tcl
source $::env(FLOW_COMMON_DIR)/decap.tcl

# Put decap beside the clock tree and registers before any wire is drawn.
# A decap fill after routing left no M1.b marker on release 2.0's routed
# partition, where no signal runs on Metal1, but a Metal1 wire 0.10 um from a
# decap finger does break M1.b.
insert_clock_decap $::env(DECAP_REACH) $::env(REPORTS_DIR)/5_decap.rpt
check_placement_legal
