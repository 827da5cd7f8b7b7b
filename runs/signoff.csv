name,figure,value
snook_cp,bench_cycles_per_detection,9
snook_cp,bench_steady_end_ns,142187
snook_cp,bench_steady_start_ns,27529.4
snook_cp,cell_area_um2,451807
snook_cp,core_area_um2,7.61859e+06
snook_cp,die_area_um2,7.95511e+06
snook_cp,excepted_endpoints,9718
snook_cp,exceptions,24
snook_cp,hold_slack_ns,0.075097
snook_cp,max_delays_ns,8.7
snook_cp,own_power_mw,12.8412
snook_cp,period_ns,8.7
snook_cp,power_mw,36.0748
snook_cp,setup_slack_ns,0.894415
snook_cp,synth_cells,16509
snook_cp,timed_endpoints,33344
snook_cp,wire_length_um,1.70304e+06
voxel_bank,cell_area_um2,126391
voxel_bank,core_area_um2,1.41869e+06
voxel_bank,die_area_um2,1.43503e+06
voxel_bank,excepted_endpoints,544
voxel_bank,exceptions,16
voxel_bank,hold_slack_ns,0.087703
voxel_bank,max_delays_ns,8.7
voxel_bank,period_ns,8.7
voxel_bank,power_mw,5.78672
voxel_bank,setup_slack_ns,0.739074
voxel_bank,synth_cells,4157
voxel_bank,timed_endpoints,7830
voxel_bank,wire_length_um,450653
