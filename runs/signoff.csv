name,figure,value
snook_cp,bench_cycles_per_detection,9
snook_cp,bench_steady_end_ns,142187
snook_cp,bench_steady_start_ns,27529.4
snook_cp,cell_area_um2,481792
snook_cp,core_area_um2,7.61859e+06
snook_cp,die_area_um2,7.95511e+06
snook_cp,excepted_endpoints,10559
snook_cp,exceptions,24
snook_cp,hold_slack_ns,0.078677
snook_cp,max_delays_ns,28.7
snook_cp,own_power_mw,12.6934
snook_cp,period_ns,8.7
snook_cp,power_mw,36.1876
snook_cp,setup_slack_ns,1.26114
snook_cp,synth_cells,18950
snook_cp,timed_endpoints,34883
snook_cp,wire_length_um,1.8017e+06
snook_cp_130,bench_cycles_per_detection,9
snook_cp_130,bench_steady_end_ns,142187
snook_cp_130,bench_steady_start_ns,27529.4
snook_cp_130,cell_area_um2,481792
snook_cp_130,core_area_um2,7.61859e+06
snook_cp_130,die_area_um2,7.95511e+06
snook_cp_130,excepted_endpoints,10559
snook_cp_130,exceptions,24
snook_cp_130,hold_slack_ns,0.078677
snook_cp_130,max_delays_ns,27.69
snook_cp_130,own_power_mw,14.3015
snook_cp_130,period_ns,7.69
snook_cp_130,power_mw,40.8761
snook_cp_130,setup_slack_ns,0.251142
snook_cp_130,synth_cells,18950
snook_cp_130,timed_endpoints,34883
snook_cp_130,wire_length_um,1.8017e+06
snook_cp_1k,bench_cycles_per_detection,9
snook_cp_1k,bench_steady_end_ns,199955
snook_cp_1k,bench_steady_start_ns,50219
snook_cp_1k,cell_area_um2,502814
snook_cp_1k,core_area_um2,1.22083e+07
snook_cp_1k,die_area_um2,1.26372e+07
snook_cp_1k,excepted_endpoints,10695
snook_cp_1k,exceptions,24
snook_cp_1k,hold_slack_ns,0.084141
snook_cp_1k,max_delays_ns,28.7
snook_cp_1k,period_ns,8.7
snook_cp_1k,power_mw,42.043
snook_cp_1k,setup_slack_ns,0.472016
snook_cp_1k,synth_cells,18764
snook_cp_1k,timed_endpoints,35246
snook_cp_1k,wire_length_um,1.98792e+06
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
voxel_bank,cell_area_um2,130573
voxel_bank,core_area_um2,1.41869e+06
voxel_bank,die_area_um2,1.43503e+06
voxel_bank,excepted_endpoints,544
voxel_bank,exceptions,16
voxel_bank,hold_slack_ns,0.075753
voxel_bank,max_delays_ns,28.7
voxel_bank,period_ns,8.7
voxel_bank,power_mw,5.85211
voxel_bank,setup_slack_ns,1.38681
voxel_bank,synth_cells,4285
voxel_bank,timed_endpoints,7830
voxel_bank,wire_length_um,475079
voxel_bank_130,cell_area_um2,130573
voxel_bank_130,core_area_um2,1.41869e+06
voxel_bank_130,die_area_um2,1.43503e+06
voxel_bank_130,excepted_endpoints,544
voxel_bank_130,exceptions,16
voxel_bank_130,hold_slack_ns,0.075753
voxel_bank_130,max_delays_ns,27.69
voxel_bank_130,period_ns,7.69
voxel_bank_130,power_mw,6.61954
voxel_bank_130,setup_slack_ns,0.37681
voxel_bank_130,synth_cells,4285
voxel_bank_130,timed_endpoints,7830
voxel_bank_130,wire_length_um,475079
voxel_bank_1k,cell_area_um2,136125
voxel_bank_1k,core_area_um2,2.2914e+06
voxel_bank_1k,die_area_um2,2.31214e+06
voxel_bank_1k,excepted_endpoints,556
voxel_bank_1k,exceptions,16
voxel_bank_1k,hold_slack_ns,0.102588
voxel_bank_1k,max_delays_ns,28.7
voxel_bank_1k,period_ns,8.7
voxel_bank_1k,power_mw,7.0798
voxel_bank_1k,setup_slack_ns,0.430276
voxel_bank_1k,synth_cells,4347
voxel_bank_1k,timed_endpoints,8052
voxel_bank_1k,wire_length_um,506997
