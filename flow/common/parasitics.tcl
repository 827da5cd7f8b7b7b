# Wire parasitics and derating

source $::env(PLATFORM_DIR)/setRC.tcl

# Apply 5% on-chip variation again at every stage, because the constraints
# that each stage writes for the next drop the derating.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
