# Synthesis of one level

# Read the arguments
set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc [lindex $argv 2]
set blackboxes {}
set parameters {}
set sources {}
for {set index 3} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    switch -- $word {
        -blackbox { lappend blackboxes [lindex $argv [incr index]] }
        -parameter { lappend parameters [lindex $argv [incr index]] }
        default { lappend sources $word }
    }
}
set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
file mkdir $out_dir
puts "synth: $top into $out_dir with $threads threads"

# Read the slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Bar cells that synthesis must not choose
# Scan flops come in after the floorplan, and the flow swaps each dfrbpq for its sdfrbpq twin,
# so the flops with an inverted output are barred too. Delay cells stay only where instantiated.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dlygate*
    sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_*
}

# Keep every register of the source
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set options [list -top $top]
foreach module $blackboxes {
    lappend options -blackbox $module
}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}$sources
link_design $top

# Read the constraints
# The derivative's constraints set its period and source the shared files
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc

# Leave the layout room for the skew between gated clock branches, which the
# estimate does not see: a late derate 5% over the sign-off's
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10
set_timing_derate -late -cell_delay 1.05 [get_lib_cells RM_IHPSG13_*]

# Keep the instantiated clock cells
# An always-enabled clock gate would otherwise be taken out, and the muxes and
# delay cells must stay as placed in the clock paths.
set clock_cells {}
foreach cell [get_cells -hierarchical -quiet *u_cell] {
    if {[get_property $cell ref_name] in {sg13g2_slgcp_1 sg13g2_mux2_2 sg13g2_dlygate4sd3_1}} {
        lappend clock_cells $cell
    }
}
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}
puts "synth: [llength $clock_cells] clock cells kept"

# Build the netlist
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.txt
report_estimate > $out_dir/estimate.txt
report_wns > $out_dir/wns.txt
report_tns >> $out_dir/wns.txt

# Count logic cells, buffers and ties aside
set logic 0
set repeaters 0
set ties 0
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
    } elseif {[string match sg13g2_tie* $master]} {
        incr ties
    } elseif {[get_property $cell is_buffer] || [string match sg13g2_dlygate* $master]} {
        incr repeaters
    } else {
        incr logic
    }
}
set counts [open $out_dir/counts.txt w]
puts $counts "logic_cells $logic"
puts $counts "buffers $repeaters"
puts $counts "ties $ties"
puts $counts "macros $macros"
close $counts
puts "synth: $logic logic cells, $repeaters buffers, $ties ties, $macros macros"
