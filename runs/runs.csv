run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
placement-first-pass,1a64761,voxel_bank,detailed placement,0.976,0,not run,not run,not run,,1512 x 933.66 um outline; 52.0% utilization; ideal clocks
placement-first-pass,1a64761,snook_cp,detailed placement,-0.836,-9.195,not run,not run,not run,,before setup repair at placement
placement-first-pass,1a64761,snook_cp,detailed placement,0.663,0,not run,not run,not run,,after setup repair at placement; ideal clocks
