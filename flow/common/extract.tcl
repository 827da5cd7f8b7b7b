# Parasitics for one corner

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Scale the nominal rules' capacitance to the corner. The kit's other rule
# sets spread about 12% either way, and the extraction rules are nominal only.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(EXTRACT_CORNER)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $::env(EXTRACT_SPEF)
puts "Parasitics for corner $::env(EXTRACT_CORNER) written to $::env(EXTRACT_SPEF)"
