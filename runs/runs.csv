run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
placement-first-pass,94e95db,voxel_bank,detailed placement,1.014,0,,,,724838,two SRAM rows; 1512.00 x 933.66 um (1.62:1); 51.9%
partition-floorplan-1-3,2629e5e,voxel_bank,detailed placement,0.704,0,,,,727009,SRAM column; 1365.12 x 1050.84 um (1.299:1); 51.3%
partition-clock-tree-unbounded,2629e5e,voxel_bank,clock tree,1.161,0,0.100,,,731044,tree settings not yet committed; no skew bound; register arrivals 577 to 1131 ps; 106 hold buffers
partition-clock-tree-bounded,4420502,voxel_bank,clock tree,0.889,0,0.100,,,732147,skew bound 0.15 ns; register arrivals 738 to 910 ps; 152 hold buffers
partition-global-route,4420502,voxel_bank,global route,0.797,0,0.100,0,,734228,tightest gcell edge 80% full; no antenna fault
partition-detailed-route,4420502,voxel_bank,detailed route,,,,0,0,734299,router violations 0 after 5 passes; antenna faults repaired by the router
voxel_bank_full,4420502,voxel_bank,sign-off,0.765,0,0.040,0,0,734299,FAIL; capacitance at one SRAM read-data pin 66.5 fF (limit 64) and no recorded figures; rest of the failures were stale pending rows; 855 s
voxel_bank_full2,8ead3e4,voxel_bank,sign-off,0.736,0,0.040,0,0,733896,FAIL on electrical alone; capacitance at another SRAM read-data pin 64.85 fF (limit 64); 27 checks passed; about 16 min
voxel_bank_full3,89801d9,voxel_bank,sign-off,0.611,0,0.040,0,0,733903,PASS; one buffer from the capacitance stage after detailed routing; figures recorded; about 13 min
voxel_bank_full4,1fd3ccf,voxel_bank,sign-off,0.659,0,0.027,0,0,735985,PASS; rebuilt from the floorplan after the scan stitching change; capacitance stage resized two cells; figures recorded; about 17 min
top-global-route-first,9288793,snook_cp,global route,0.787,0,0.060,4448,,,channel settings not yet committed; south channel over on Metal2 and Metal4 along its length; router violations 0 afterwards
top-global-route,d44f803,snook_cp,global route,0.894,0,0.102,20,,916647,first route 4; 19 edges one track over after repair with free tracks; cells and the top's three SRAMs
top-detailed-route,d44f803,snook_cp,detailed route,,,,20,0,916647,router violations 0; antenna faults 0; stagger steps 1.013 to 1.112 ns fast and 9.752 ns window slow
snook_cp_full,d44f803,snook_cp,sign-off,0.760,0,0.077,20,0,916647,FAIL; besides stale pending rows: IR (VDD 1.136% against 1.1%); the partition's GDS not judged (levels; LVS inside); four items since listed (structure; equiv; rtl; sdc); 60 min
snook_cp_recheck,415351b,snook_cp,sign-off,,,,,,,structure; equiv; rtl and sdc pass on the same layout with the listed detection bits; held partition scan inputs and scan_out budgets; 5.5 min
snook_cp_partition,7227597,voxel_bank,sign-off,0.659,0,0.027,0,0,735985,PASS; the partition's whole run on the GDS that the top merges; about 15 min
snook_cp_levels,7227597,snook_cp,sign-off,,,,,,,levels and LVS pass with the partition's run on its current GDS; 11 min
snook_cp_ir,35b8f1c,snook_cp,sign-off,,,,,,,IR with the partitions' own power (56.5 mW): VDD 1.195% against 1.1% at the south channel's clock buffer; VSS passes; 4 min
top_record,415351b,snook_cp,sign-off,0.760,0,0.077,,,,figures recorded with --record over size; placement; slack; clocks; power; ir; routing and electrical; IR still open; the rest passes
voxel_bank_default,50939cc,voxel_bank,sign-off,0.659,0,0.027,0,0,735985,PASS; the partition's whole run in build/signoff/voxel_bank; where make signoff writes it and the top's levels check finds it
own-checks-routed,415351b,snook_cp,own checks,0.659,0,0.027,,,,flat timing; shift simulation; reset check; hold buffers pass; IR by window fails on VDD (1.670% at the shift peak); channel 30.24 um over 30 um
vb_relayout1,e253c97,voxel_bank,sign-off,0.630,0,0.082,0,0,735319,FAIL on record alone (power 8.91 mW against 9.12 recorded); every other check passes on the partition 1365.60 um wide with 0.15 ns hold margin; about 16 min
top-global-route-grid,8563370,snook_cp,global route,0.692,0,0.100,0,,,channel pair and 20 um TopMetal2 straps; rail via stacks 4 cuts across; no overflow after the first route or after repair; tightest area 123% at the clock muxes
top_ir1,8563370,snook_cp,sign-off,,,,,,,power and ir only on the layout with 9.6 um channel TopMetal2 straps (before the commit widened them to 18 um): VDD 0.325% and VSS 0.302% at the south channel's clock roots
top-stagger-trim,8563370,snook_cp,detailed route,,,,0,0,,trims chosen on the routed top in three rounds; fast steps 1.067 1.090 1.057 1.060 ns; slow window 9.905 ns; 57 and 95 ps to spare
voxel_bank_record,8563370,voxel_bank,sign-off,0.630,0,0.082,0,0,735319,PASS with --record; IR 0.036% against 0.16%; figures written to runs/signoff.csv; about 16 min
top_full2,8563370,snook_cp,sign-off,0.678,0,0.052,0,0,470830,FAIL on levels (it took the partition run vb_relayout1; which failed on record) and record (not yet recorded); the other 29 checks pass; IR VDD 0.246% against 0.83%; 26 min
own-checks-8563370,8563370,snook_cp,own checks,0.629,0,0.052,,,,floorplan and scan targets; reset check 5 of 5; shift simulation 7 of 7; flat timing on sign-off parasitics; stagger; IR by window (top 0.452% at the peak; sum 0.436% at 1.25 times); hold buffers 2.48% top and 3.39% partition: all pass
release-make-signoff,d6809e2,both,sign-off,0.678,0,0.052,0,0,470830,make signoff THREADS=8 in an empty checkout: SIGNOFF PASS voxel_bank (29) and snook_cp (30) with --record; own checks 7 of 7; 62 min; final DEFs identical to 8563370's
release-voxel_bank,d6809e2,voxel_bank,sign-off,0.630,0,0.082,0,0,735319,signoff --release: SIGNOFF PASS 30 checks incl. record; 27 min
release-snook_cp,d6809e2,snook_cp,sign-off,0.678,0,0.052,0,0,470830,signoff --release: SIGNOFF PASS 31 checks incl. levels and record; 32 min
release-handoff,ea17b3d,both,hand-off,,,,,,,make handoff and make handoff-check on the release layouts: 79 files match the manifest
eco-two-hits,36bd5e0,voxel_bank,ECO,0.630,0,0.082,,0,735319,ECO on the released partition's routed database: one NOR4 input moved from count bit 0 to bit 1; 2 nets rerouted; 0 router violations; LEF equal to 1.0's; 27 s
release11-first-signoff,763821e,both,sign-off,,,,,,,make signoff in a clean checkout stopped in its parallel phase: the ECO's GDS step ran before its DEF and the top's stock flow failed beside it under the parallel jobs; flow sub-makes now run with -j1
release11-top-mutants,e046f35,snook_cp_eco,sign-off,,,,,,,mutants 27 of 30: u_bank3.w_exposure[7] stuck at 0 survived the first patched cases; two thresholds stacks added; 28 of 30 after
release11-make-signoff,6d46904,all four,sign-off,0.677,0,0.052,0,0,470830,make signoff THREADS=8 in an empty checkout: release 1.0 DEFs equal to their checksums; SIGNOFF PASS voxel_bank (29) snook_cp (30) voxel_bank_eco (31) snook_cp_eco (32) with --record; own checks 7 of 7 and 8 of 8; 83 min
release11-voxel_bank_eco,6d46904,voxel_bank_eco,sign-off,0.630,0,0.082,0,0,735319,signoff --release: SIGNOFF PASS 32 checks incl. faults and record; 22 min
release11-snook_cp_eco,6d46904,snook_cp_eco,sign-off,0.677,0,0.052,0,0,470830,signoff --release: SIGNOFF PASS 33 checks incl. levels faults and record; 31 min
release11-handoff,22d73c5,both,hand-off,,,,,,,make handoff (release 1.1) and make handoff HANDOFF_RELEASE=1.0 in the release checkout: 79 files each match their manifests
release11-ci,22d73c5,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 10 of 10 steps in 12.7 min
gated-partition-first,50f2846,voxel_bank,sign-off (power slack clocks electrical),0.739,0,0.088,0,0,126391,first gated layout at 8 threads; power 5.79 mW against 9.23; the same final DEF as the release
gated-top-first,50f2846,snook_cp,sign-off (power slack clocks electrical),0.754,0,0.050,10 edges/11 tracks,0,453689,first gated layout at 8 threads; own power 12.47 mW; overflow in one column east of the channel line; detailed routing 0 violations
top-grt-line-snapped,50f2846,snook_cp,global route,,,,29 edges/30 tracks,,,channel line snapped outward to whole routing cells; overflow moved to the new boundary columns; reverted
top-grt-edge-half,50f2846,snook_cp,global route,,,,657 edges/1705 tracks,,,first cell either side of the line at half the band's adjustment as a second region; reverted
top-engine-enable-superset,50f2846,snook_cp,global route,0.701,,,3 edges/3 tracks,,,engines' axis-gate enables without the crossbar accept (worktree only); not taken since the enables are a superset of the load condition
release11-rebuild,6b4448a,both,rebuild,,,,,,,make release-1.1 at 8 threads: 3 of 3 final DEFs equal to runs/release-defs.sha256
ci-gated,8ec5c22,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 7 of 7 steps
release20-first-signoff,8ec5c22,both,sign-off,0.754,0,0.050,10 edges/11 tracks,0,453689,make signoff in an empty clone: voxel_bank SIGNOFF PASS; snook_cp failed goals alone (formula given as the goal's figure), so make stopped; make own-checks then passed 7 of 7 in that clone
release20-signoff-c6513e8,c6513e8,both,sign-off,0.754,0,0.050,10 edges/11 tracks,0,453689,make signoff in an empty clone: SIGNOFF PASS voxel_bank (29) and snook_cp (30) with every goal met; own checks 7 of 7; 52 min; superseded by 7964297
release20-release-voxel_bank-c6513e8,c6513e8,voxel_bank,sign-off,0.739,0,0.088,0,0,126391,signoff --release: SIGNOFF PASS 30 checks incl. record; 17 min
release20-release-snook_cp-c6513e8,c6513e8,snook_cp,sign-off,0.754,0,0.050,10 edges/11 tracks,0,453689,signoff --release: SIGNOFF PASS 31 checks incl. levels and record; 24 min
release20-handoff-c6513e8,149e167,both,hand-off,,,,,,,make handoff and make handoff-check on the layouts of c6513e8: 79 files match the manifest; superseded by 7964297
forward-bench-mutants,6f94fa5,voxel_bank,mutants,,,,,,,signoff --only design bench mutants with the forwarding bench: 30 of 30 caught (control 18 of 20); survivor 16 caught
ci-release20,757269c,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 7 of 7 steps in 11 min
top-grt-line-density,7964297,snook_cp,global route,0.96,,,0,,,50% density limit over the channel line's crossing of the band (worktree of 549fecc with the change); no overflow after the first route or any incremental route; 169 setup and 52 hold buffers at global routing
release20-signoff-final,7964297,both,sign-off,0.894,0,0.075,0,0,451807,make signoff in an empty clone: SIGNOFF PASS voxel_bank (29) and snook_cp (30) with every goal met (top 36.07 mW; own 12.84 mW; partition 5.79 mW); own checks 7 of 7; 46 min
release20-release-voxel_bank,7964297,voxel_bank,sign-off,0.739,0,0.088,0,0,126391,signoff --release: SIGNOFF PASS 30 checks incl. record; 23 min
release20-release-snook_cp,7964297,snook_cp,sign-off,0.894,0,0.075,0,0,451807,signoff --release: SIGNOFF PASS 31 checks incl. levels and record; 29 min
release20-handoff,4314047,both,hand-off,,,,,,,make handoff and make handoff-check on the layouts of 7964297: 79 files match the manifest (release 2.0; commit 431404734802)
ci-release20-final,4314047,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 7 of 7 steps in 11 min
release20-rebuild,614357a,both,rebuild,,,,,,,make release-2.0: release 2.0 rebuilt from 7964297 at 8 threads; both final DEFs equal to their checksums; 5 min
release21-first-partition,80a07a6,voxel_bank,sign-off,0.560,0,-0.006,0,0,130220,first partition with spares and decap (spare flops not yet fixed): SIGNOFF FAIL on hold at g_lane[0] write_data[20] to B_DIN[20]; DRC and LVS passed with 6710 decap cells; final spare coverage 315 um
release21-signoff-final,bc99812,both,sign-off,0.799,0,0.071,0,0,470855,make signoff in an empty clone: SIGNOFF PASS voxel_bank (29) and snook_cp (30) with every goal met (top 35.30 mW; own 12.63 mW; partition 5.65 mW); own checks 8 of 8; spares 20 and 37 clusters; decap 6745 and 18970 cells; 41 min
release21-release-voxel_bank,bc99812,voxel_bank,sign-off,0.679,0,0.090,0,0,130279,signoff --release: SIGNOFF PASS 30 checks incl. record; 13 min
release21-release-snook_cp,bc99812,snook_cp,sign-off,0.799,0,0.071,0,0,470855,signoff --release: SIGNOFF PASS 31 checks incl. levels and record; 20 min
ci-release21,e30032c,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 7 of 7 steps in 7 min
release21-handoff,5b3e70f,both,hand-off,,,,,,,make handoff and make handoff-check on the layouts of bc99812: 82 files match the manifest (release 2.1; commit 5b3e70f35a34); 969 spare cells listed; 57 spare flops left out of the chain trace
release21-signoff-release,e13768c,both,sign-off,0.799,0,0.071,0,0,470855,release commit; make signoff in an empty clone: SIGNOFF PASS voxel_bank (29) and snook_cp (30); own checks 8 of 8; final DEFs and figures equal to those of bc99812; 38 min
release21-release-final,e13768c,both,sign-off,0.799,0,0.071,0,0,470855,signoff --release on both levels: SIGNOFF PASS voxel_bank (30; 13 min) and snook_cp (31; 19 min)
release21-handoff-final,e13768c,both,hand-off,,,,,,,make handoff and make handoff-check: 82 files match the manifest (release 2.1; commit e13768c1522d); spare-check-faults: 7 of 7 faults fail their checks
ci-release21-final,e13768c,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 7 of 7 steps in 7 min
release22-base-rebuild,461625d,both,flow,,,,,,,make voxel_bank.final voxel_bank.abstract snook_cp.final at 8 threads after the pre-route hook's comment changed: both final DEFs equal to release 2.1's checksums; make release-defs-check RELEASE_BASE=2.0 fails on both
release22-eco-worktree,0ed396a,snook_cp,ECO,,,,,0,,make eco-top in the working tree: 29 pins moved on spare_r0_c3_1 and _14098_; 21 nets routed on Metal2 to Metal4 (1171 um); first try stopped on the emptied tie net (one pin); LEF compare failed on pin order before the pin-wise comparison
release22-top-repair-cause,603b005,snook_cp,global route,,,,,,,reruns of 2.0's and 2.1's global-routing stage from 4_1_cts: the logged repairs reproduced; cause in runs/top-repair-2.1.rst
release22-signoff-clean,541eadf,all,sign-off,0.799,0,0.071,0,0,470855,make signoff in an empty clone: SIGNOFF PASS voxel_bank (29), snook_cp (30), snook_cp_eco (32); own checks 8 of 8 and 12 of 12; ECO DEF 55dc7af2; 54 min
ci-release22,e345ebc,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 8 of 8 steps in 8 min
release22-handoff-first,541eadf,both,hand-off,,,,,,,make handoff stopped at its netlist check: 498 antenna cells in the ECO netlist; fixed in 785aad1
release22-signoff-785aad1-second,785aad1,all,sign-off,0.799,0,0.071,0,0,470855,make signoff THREADS=8 in a second empty clone on a replaced machine: SIGNOFF PASS voxel_bank (28), snook_cp (29), snook_cp_eco (31) with lock not applicable (no lock beside the clone); own checks 8 of 8 and 12 of 12; ECO DEF 55dc7af2; 56 min; make handoff and handoff-check: 82 files match
release22-signoff-785aad1,785aad1,all,sign-off,0.799,0,0.071,0,0,470855,make signoff THREADS=8 in an empty clone: SIGNOFF PASS voxel_bank (29), snook_cp (30), snook_cp_eco (32); both 2.1 DEFs equal their checksums; own checks 8 of 8 and 12 of 12; ECO DEF 55dc7af2; 51 min
release22-release-785aad1,785aad1,all,release,0.799,0,0.071,0,0,,make release-signoff THREADS=8 on that build: SIGNOFF PASS voxel_bank (30), snook_cp (31), snook_cp_eco (33), record matches runs/signoff.csv; 26 min
release22-handoff-785aad1,785aad1,both,hand-off,,,,,,,make handoff THREADS=2 and make handoff-check on that build: 82 files match the manifest (release 2.2; commit 785aad18b58f)
ci-release22-785aad1,785aad1,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 8 of 8 steps in 7 min
grade-first-layout-dd8e711,dd8e711,both,sign-off timing,-0.161,,0.066,0,,,first layouts at 7.69 ns from the release 2.2 RTL: partition -0.052 ns (SRAM read) and top -0.161 ns (SRAM read) at 7.69 ns; +0.958 and +0.849 ns at 8.70 ns; runs/grade-first-layout.rst
release22-rebuild-2cb1a33,2cb1a33,all,release rebuild,,,,,,,make release-2.2 from the main line: three final DEFs of commit 785aad1 equal their checksums; 4 min; runs/release-rebuild.rst
ir-compare-2.2,118af9b,snook_cp,IR windows,,,,,,,make ir-compare-2.2: releases 2.1 and 2.2 both 0.704% at the worst window on OpenROAD's typical extraction; runs/ir-compare-2.1-2.2.rst
release30-signoff-c1a00ae,c1a00ae,all,sign-off,0.284,0,0.070,0,0,478388,make signoff THREADS=8 in a clean clone: SIGNOFF PASS voxel_bank (29) voxel_bank_130 (29) snook_cp (30) snook_cp_130 (30); own checks 10 of 10; setup +1.294/+0.284 top and +1.314/+0.304 partition at 8.70/7.69 ns; 37 min
ci-release30-c1a00ae,c1a00ae,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 7 of 7 steps in 5 min
release30-release-e6eef08,e6eef08,all,release,0.284,0,0.070,0,0,,make release-signoff on the c1a00ae build: SIGNOFF PASS voxel_bank (30) voxel_bank_130 (30) snook_cp_130 (31); snook_cp failed record on power (grade partition's run taken) and passed (31) on e6eef08 after make signoff-snook_cp again
release30-handoff-32bf7d6,32bf7d6,both,hand-off,,,,,,,make handoff THREADS=4 and make handoff-check on that build: 88 files match the manifest (release 3.0; commit 32bf7d6f7dc8)
release40-rebuild-3.0-b3f7df3,b3f7df3,both,release rebuild,,,,,,,make release-3.0 in an empty build/releases: both final DEFs of commit e6eef08 equal their checksums in 2.5 min at 8 threads
release30-design-renamed-77c61d5,77c61d5,all,sign-off,0.230,0,0.019,0,0,,release 3.0's design with the generate-block names: make signoff-design at 8 threads; SIGNOFF PASS voxel_bank voxel_bank_130 snook_cp snook_cp_130; top hold +0.019 ns (release 3.0 +0.070)
derivative-partition-first,77c61d5,voxel_bank_1k,detailed route,0.461,0,0.103,0,0,138990,two SRAM rows over one channel; 1732.80 x 1334.34 um (1.299:1); 51.9%; plan's facing pairs 4580 tracks over at global route; spares 5.55%
derivative-top-first,5d833a7,snook_cp_1k,detailed route,0.462,0,0.081,0,0,482748,3554.88 um square; tree on the routes; 38 hold buffers behind partition outputs (release 3.0 method 221); stagger window 9.929 ns
release40-signoff-025f93f,025f93f,all,sign-off,0.230,0,0.019,0,0,,make signoff THREADS=8 in a clean clone (60 min): SIGNOFF PASS on all six configurations; own checks release 3.0 10 of 10 and derivative 8 of 10 (spare share 4.96% against 4%)
release40-release-cdff65b,cdff65b,all,release,,,,,,,make release-signoff on the 025f93f build: see runs/release-4.0.rst
release40-handoff-cdff65b,cdff65b,both,hand-off,,,,,,,make handoff and make handoff-check on the 025f93f build: 88 files (build/handoff) and 82 files (build/handoff_1k) match their manifests naming commit cdff65b0906d
ci-release40-025f93f,025f93f,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 15 of 16 steps in 12 min; the derivative's flow-check failed on the spare share before its pending row
derivative-spares-logic-grid,cdff65b+,snook_cp_1k,sign-off,0.430,0,,0,0,,spare grid over the placed cells and their wire paths (not kept): partition 17 clusters 2.97% coverage 196.5 um and SIGNOFF PASS; top SIGNOFF FAIL clocks: shift port skew at scan_clk_top 0.635 ns against 0.60 ns
ci-release40-cdff65b,cdff65b,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 16 of 16 steps in about 14 min; the derivative's flow-check prints the pending spare share as open
derivative-clock-trunks-trial,b47e7b2-,snook_cp_1k,sign-off,,,,0,,,logic-covering partition spares and the top's long clock nets routed first (trial tree): ring trunk 1400 um against 5157 um; signoff clocks PASS; lvs ERROR only for the partition's copied sign-off folder
release40-signoff-b47e7b2,b47e7b2,all,sign-off,0.230,0,0.019,0,0,,make signoff THREADS=8 in a clean clone (76 min): SIGNOFF PASS on all six configurations; own checks 10 of 10 on both designs; derivative partition spares 2.97% (17 clusters); derivative stagger window 9.972 ns
strict-antenna-b47e7b2,b47e7b2,both tops,antenna,,,,,,,strict copy of the kit's antenna deck on the merged top GDS of the b47e7b2 build: 0 markers on snook_cp (12 min) and snook_cp_1k (15 min); make strict-antenna-fault fails both faulty gates
release40-resign-1k-9609935,9609935,voxel_bank_1k and snook_cp_1k,sign-off,0.430,0,0.086,0,0,,make VARIANT=1k signoff-design THREADS=8 in the same clone after a picture target merged the derivative's GDS again: DEFs byte for byte as before; SIGNOFF PASS 29 and 30 with the same figures
release40-release-9609935,9609935,all,release,,,,,,,signoff run --release on the b47e7b2 build: SIGNOFF PASS on all six (30 30 31 31 30 31); the first snook_cp_1k run failed levels and record on the re-merged partition GDS before the derivative was signed off again
release40-handoff-9609935,9609935,both,hand-off,,,,,,,make handoff and make handoff-check THREADS=8 on the b47e7b2 build: 88 files (build/handoff) and 82 files (build/handoff_1k) match their manifests naming commit 960993557c72
ci-release40-9609935,9609935,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 16 of 16 steps in 16 min
release-3.0-rebuild-7537059,7537059,both,rebuild,,,,,,,make release-3.0 THREADS=8 in the clean clone: release 3.0's two final DEFs equal runs/release-defs.sha256
ci-release40-7537059,7537059,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 16 of 16 steps in 10 min
ci-release40-cbc8559,cbc8559,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 16 of 16 steps in 11 min
mend-bench-f807888,77a5ed8,both tops,bench,,,,,,,the new bench with the RTL of f807888: commit_reset and settings_sweep fail on snook_cp and snook_cp_1k; on the mended RTL all 12 runs of each pass (13 s and 25 s of simulation)
mend-derivative-top-first,f2b36a7,snook_cp_1k,sign-off,-2.378,,0.077,,,,first top layout with the mended RTL: slack FAIL (recovery -1.238 ns and rst_n to the partitions -2.378 ns) after the routed repair strung the reset nets through 41 buffers
mend-signoff-8592ccc,8592ccc,all,sign-off,0.251,0,0.079,0,0,,make signoff THREADS=8 in a clean clone (73 min): SIGNOFF PASS on all six configurations; own checks 10 of 10 on both designs; derivative top setup +0.472 hold +0.084 stagger window 9.919 ns; partitions' DEFs those of release 4.0
ci-mend-f873d2e,f873d2e,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 16 of 16 steps in 16 min with coverage in every level's checks
mend-release-0b22473,0b22473,all,release,,,,,,,make release-signoff THREADS=8 on the 8592ccc build (63 min): SIGNOFF PASS on all six (30 30 31 31 30 31) with record matching runs/signoff.csv
mend-handoff-0b22473,0b22473,both,hand-off,,,,,,,make handoff and make handoff-check THREADS=8 on the 8592ccc build: 88 and 82 files match manifests naming commit 0b22473600c0; final DEFs and GDS unchanged
ci-mend-0b22473,0b22473,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 16 of 16 steps in 16 min
ci-mend-b960927,b960927,both,CI,,,,,,,.ci/run in a fresh clone with an empty HOME: 16 of 16 steps in 17 min
