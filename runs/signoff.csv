name,figure,value
snook_cp,bench_cycles_per_detection,9
snook_cp,bench_steady_end_ns,142187
snook_cp,bench_steady_start_ns,27529.4
snook_cp,cell_area_um2,470828
snook_cp,core_area_um2,7.61859e+06
snook_cp,die_area_um2,7.95511e+06
snook_cp,excepted_endpoints,9718
snook_cp,exceptions,24
snook_cp,hold_slack_ns,0.052163
snook_cp,max_delays_ns,8.7
snook_cp,period_ns,8.7
snook_cp,power_mw,55.3786
snook_cp,setup_slack_ns,0.677505
snook_cp,synth_cells,19185
snook_cp,timed_endpoints,33236
snook_cp,wire_length_um,1.70056e+06
snook_cp_eco,bench_cycles_per_detection,9
snook_cp_eco,bench_steady_end_ns,142187
snook_cp_eco,bench_steady_start_ns,27529.4
snook_cp_eco,cell_area_um2,470828
snook_cp_eco,core_area_um2,7.61859e+06
snook_cp_eco,die_area_um2,7.95511e+06
snook_cp_eco,excepted_endpoints,9718
snook_cp_eco,exceptions,24
snook_cp_eco,hold_slack_ns,0.052163
snook_cp_eco,max_delays_ns,8.7
snook_cp_eco,period_ns,8.7
snook_cp_eco,power_mw,56.6405
snook_cp_eco,setup_slack_ns,0.677476
snook_cp_eco,synth_cells,19185
snook_cp_eco,timed_endpoints,33236
snook_cp_eco,wire_length_um,1.70056e+06
voxel_bank,cell_area_um2,132718
voxel_bank,core_area_um2,1.41869e+06
voxel_bank,die_area_um2,1.43503e+06
voxel_bank,excepted_endpoints,544
voxel_bank,exceptions,16
voxel_bank,hold_slack_ns,0.082427
voxel_bank,max_delays_ns,8.7
voxel_bank,period_ns,8.7
voxel_bank,power_mw,8.91288
voxel_bank,setup_slack_ns,0.629561
voxel_bank,synth_cells,5386
voxel_bank,timed_endpoints,7752
voxel_bank,wire_length_um,482963
voxel_bank_eco,cell_area_um2,132718
voxel_bank_eco,core_area_um2,1.41869e+06
voxel_bank_eco,die_area_um2,1.43503e+06
voxel_bank_eco,excepted_endpoints,544
voxel_bank_eco,exceptions,16
voxel_bank_eco,hold_slack_ns,0.082427
voxel_bank_eco,max_delays_ns,8.7
voxel_bank_eco,period_ns,8.7
voxel_bank_eco,power_mw,9.22837
voxel_bank_eco,setup_slack_ns,0.629561
voxel_bank_eco,synth_cells,5525
voxel_bank_eco,timed_endpoints,7752
voxel_bank_eco,wire_length_um,482963
