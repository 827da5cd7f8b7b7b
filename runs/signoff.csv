name,figure,value
snook_cp,bench_cycles_per_detection,9
snook_cp,bench_steady_end_ns,142187
snook_cp,bench_steady_start_ns,27529.4
snook_cp,cell_area_um2,470855
snook_cp,core_area_um2,7.61859e+06
snook_cp,die_area_um2,7.95511e+06
snook_cp,excepted_endpoints,9718
snook_cp,exceptions,24
snook_cp,hold_slack_ns,0.071149
snook_cp,max_delays_ns,8.7
snook_cp,own_power_mw,12.6332
snook_cp,period_ns,8.7
snook_cp,power_mw,35.3029
snook_cp,setup_slack_ns,0.799276
snook_cp,synth_cells,16509
snook_cp,timed_endpoints,33344
snook_cp,wire_length_um,1.70639e+06
snook_cp_eco,bench_cycles_per_detection,9
snook_cp_eco,bench_steady_end_ns,142187
snook_cp_eco,bench_steady_start_ns,27529.4
snook_cp_eco,cell_area_um2,470855
snook_cp_eco,core_area_um2,7.61859e+06
snook_cp_eco,die_area_um2,7.95511e+06
snook_cp_eco,excepted_endpoints,9718
snook_cp_eco,exceptions,24
snook_cp_eco,hold_slack_ns,0.071149
snook_cp_eco,max_delays_ns,8.7
snook_cp_eco,own_power_mw,12.6338
snook_cp_eco,period_ns,8.7
snook_cp_eco,power_mw,35.3034
snook_cp_eco,setup_slack_ns,0.799073
snook_cp_eco,synth_cells,16517
snook_cp_eco,timed_endpoints,33344
snook_cp_eco,wire_length_um,1.7072e+06
voxel_bank,cell_area_um2,130279
voxel_bank,core_area_um2,1.41869e+06
voxel_bank,die_area_um2,1.43503e+06
voxel_bank,excepted_endpoints,544
voxel_bank,exceptions,16
voxel_bank,hold_slack_ns,0.089781
voxel_bank,max_delays_ns,8.7
voxel_bank,period_ns,8.7
voxel_bank,power_mw,5.64576
voxel_bank,setup_slack_ns,0.679315
voxel_bank,synth_cells,4157
voxel_bank,timed_endpoints,7830
voxel_bank,wire_length_um,454345
