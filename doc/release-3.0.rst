Snook-CP release 3.0
====================

Release 3.0 is a base-layer revision of both levels that adds a 130 MHz speed grade and carries release 2.2's near-range rule in its sources.
One layout of each level is built at the grade's 7.69 ns and signed off twice: against the mission's limits at 8.70 ns (``voxel_bank``, ``snook_cp``) and against the grade's at 7.69 ns (``voxel_bank_130``, ``snook_cp_130``).
At 9 cycles per detection the grade takes 14.4 million detections per second, against 12.8 million at 115 MHz.
Release 3.0 is commit e6eef08; later commits change only records and documents.

The grade
---------

Only the period of ``clk`` in the functional and capture modes differs between the grades.
Every constraint file takes it from the Tcl variable ``clk_period``, 7.69 ns unless set first, and the mission's configurations set it to 8.70 ns in every mode.
The ring clock, scan shift and its stagger, the uncertainties, the port budgets in nanoseconds, the outline, channels, pins, layers, supply taps, IR shares, hold buffers, chains, spares and decap are release 2.2's.
The partition's port budgets stay at 3.0 ns, which leaves it 4.43 ns for its port paths at the grade, and the specification derives them again from the top's 3.93 ns, 3.53 ns and 3.08 ns.
The power goals of the grade are release 2.0's scaled by 130/115 (partition 8.34 mW, top 51.2 mW, the top's own 17.7 mW), and the mission keeps 7.38, 45.3 and 15.7 mW.

RTL
---

* The near-range rule of release 2.2 is in ``rtl/ingress.v``, with its model, case generator, cases and top bench as released.
* Each ray engine has a two-entry output buffer, so that its advance comes from a register, and its three term compares are registers computed one step ahead (``runs/engine-loop.rst``).
  The updates and their order are those of release 2.2 at any pattern of accepts, and ``workload`` stays at 9.00 cycles per detection.
* Each reset synchronizer's test bypass is a kept mux cell behind the wrapper ``reset_mux``.

Layout and clocks
-----------------

* Synthesis times the logic with a late derate 5% over the sign-off's, which the skew between gated branches needed on the ingress range product.
* Every SRAM read-data register stands at its SRAM's read-data pins, fixed before global placement with no buffer on its data net, and its clock branch arrives 0.25 ns late, bounded at 0.50 ns (``runs/read-clock.rst``).
* The ring tree's root takes up to six buffers after the tree, so that the ring-to-core crossing, timed in ``shift`` alone, meets hold without buffers on its 312 D pins.
* The registers fixed in the south channel take the core reset through a branch of their own.
  Fixing the synchronizer and its mux in the channel's rows beside the clock muxes was tried and not kept (``runs/top-repair-3.0.rst``).
* Both levels repair setup, hold and capacitance once more on the extracted wires after detailed routing.
* In the test modes the reset ports are bounded by one shift period, 20 ns, and the interface's test sequence requires the tester to change them at least that long before the next clock edge.

Runs
----

One ``make signoff THREADS=8`` in an empty clean checkout of commit c1a00ae took 37 minutes.
It built both levels once and gave SIGNOFF PASS on all four configurations with every goal met, and every own check passed (10 of 10).
Its release run of ``snook_cp`` failed ``record`` on power (36.47 mW against the recorded 39.54 mW): the mission top had taken its partitions' power from the grade partition's run, because its configuration named no report for ``levels``.
Commit e6eef08 names ``build/signoff/voxel_bank/report.json`` there and changes nothing else, and ``make signoff-snook_cp`` ran again in the same checkout on the same layouts; the table gives that run's figures for ``snook_cp``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``voxel_bank``
     - ``voxel_bank_130``
     - ``snook_cp``
     - ``snook_cp_130``
   * - Checks passed
     - 29
     - 29
     - 30
     - 30
   * - Period of ``clk``
     - 8.70 ns
     - 7.69 ns
     - 8.70 ns
     - 7.69 ns
   * - Setup and hold slack
     - +1.314, +0.099 ns
     - +0.304, +0.099 ns
     - +1.294, +0.070 ns
     - +0.284, +0.070 ns
   * - Power, and the top's own
     - 5.850 mW (goal 7.38)
     - 6.617 mW (goal 8.34)
     - 36.47 mW, own 12.98 mW (goals 45.3, 15.7)
     - 41.20 mW, own 14.63 mW (goals 51.2, 17.7)
   * - Static drop at the workload's power
     - 0.041%
     - 0.047%
     - 0.212%
     - 0.240%
   * - Mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The own checks of the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both levels' netlists and sign-off parasitics
     - 7.69 ns: setup +0.304 ns (a lane's ``read_data`` in ``u_bank3``), hold +0.001 ns (``u_pass_bus.stage_west[71]`` at the fast corner); 8.70 ns: setup +1.294 ns, hold +0.001 ns
   * - SRAM read clock, every SRAM at both corners
     - Lanes +0.248 to +0.362 ns late at the slow corner and +0.088 to +0.138 ns at the fast corner; ingress FIFO +0.221 to +0.225 and +0.091 to +0.095 ns; merge +0.236 to +0.263 and +0.087 to +0.100 ns; bound 0.50 ns; no buffered read-data net
   * - IR windows at the grade's power, peak per level
     - Top 0.476% at the peak (shift, VDD; chip 89.01 mW); partition's functional window 13.00 mW against its shift window's 13.09 mW, 0.076% at most; sum 0.501% at 1.25 times the peak
   * - Shift stagger
     - Steps 1.047 to 1.067 ns at the fast corner, window 9.908 ns at the slow corner
   * - Hold buffers' share of cell area
     - Top 1.65%, partition 4.83% (limit 10%)
   * - Spares
     - 20 and 37 complete clusters, coverage 184.6 um and 198.0 um (limit 200 um), 3.62% and 1.84% of cell area
   * - Floorplan and scan, four-state reset check, scan shift simulation
     - Pass

On that build, ``signoff run --release`` gave SIGNOFF PASS on ``voxel_bank`` and ``voxel_bank_130`` (30 checks passed each) and ``snook_cp_130`` (31), with ``record`` matching ``runs/signoff.csv``, and on ``snook_cp`` (31) after its run again on commit e6eef08; ``rebuilt``, ``frozen`` and ``faults`` did not apply, nor ``levels`` to the partition.
``make handoff`` then wrote release 3.0's hand-off, 88 files with the mission's constraints beside the grade's, and ``make handoff-check`` matched every file to the manifest, which names commit 32bf7d6f7dc8.
CI (``.ci/run`` in a fresh clone with an empty HOME) passed 7 of 7 steps in 5 minutes at commit c1a00ae.

Release 2.2 stays buildable: ``make release-2.2`` rebuilt its three final DEFs from commit 785aad1 equal to their checksums (``runs/release-rebuild.rst``).
On one parasitic source its static drop equals release 2.1's, 0.704% at the worst window (``runs/ir-compare-2.1-2.2.rst``).

What is open
------------

* The partitions' outputs into the output merge still carry 183 hold buffers in the final layout, because the top's registers arrive later at global route than the tree planned while the partitions' branches do not move; three tree settings were tried and none kept.
* Flat timing's hold at the fast corner is +0.001 ns at a pass-through register, against +0.070 ns in the top's own sign-off with the partitions' views.
* The top's spare coverage is 198.0 um against 200 um.
* Mutant survivors 90 and 105 (partition) and 12 and 13 (scan clocks, top), with their reasons in ``runs/mutant-survivors.rst``.
* The lanes' read-clock lateness grows by up to 0.1 ns from the tree to the routed layout.
* Not run: dynamic IR, timed gate-level simulation, density and the top's extra DRC rules, the stricter antenna deck, and the scan shift simulation with the scan clock mutants in place.
