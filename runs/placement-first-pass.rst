First placement of both levels
==============================

Both levels were built from a clean ``build/flow`` through detailed placement, with the netlists of the first full RTL, four threads a run, and the partition's abstract written from its placed layout.
The partition took 31 s to global placement (the CI target) and 17 s more to detailed placement, and the top, with the abstract, 93 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - Placed setup slack, slow corner
     - Worst path
   * - ``voxel_bank``
     - 7,191
     - 52.0%
     - +1.01 ns
     - SRAM read data into ``g_lane[2].u_lane.read_data[3]``
   * - ``snook_cp``
     - 23,293
     - 70% (partitions counted as macros)
     - +0.83 ns
     - Output merge SRAM into ``u_output_merge.pnt_tdata[6]``

Slack includes scan registers, clock gates, 5% derating and 0.26 ns of uncertainty, with ideal clocks.
The floorplan and scan check passed on both levels.
These figures are from the run after the top's chains got head and tail registers by the scan ports, which moved the slack by a few tens of picoseconds at each level.

Setup repair at placement
-------------------------

The first top placement missed the placed-slack limit of -0.435 ns:

.. code-block:: text

   g_engine[0].u_ray_engine.z_term[11]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.07    8.91   -0.84 (VIOLATED)
   g_engine[0].u_ray_engine.z_term[13]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.08    8.91   -0.83 (VIOLATED)
   u_output_merge.pick_x[0]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)               8.06    8.49   -0.44 (VIOLATED)

The worst path runs through the ray engine's step compare, about 30 gates deep, and synthesis already reported -1.01 ns for the top.
The stock flow repairs only slew and load before the clock tree, so the flow now repairs setup after resizing, ahead of detailed placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``snook_cp`` worst slack
     - -0.836 ns
     - +0.663 ns
   * - ``snook_cp`` total negative slack
     - -9.195 ns
     - 0
   * - ``voxel_bank`` worst slack
     - +0.736 ns
     - +0.976 ns

Other findings
--------------

The constraints that each stage writes for the next drop ``set_timing_derate``, so every stage after the first ran without derating until the flow applied it again at each stage.

The constraint check flagged the four partitions' ``rst_n`` pins at the top as unconstrained.
Their setup is bounded to 8.70 ns and their hold is cut on purpose, so the check now passes an endpoint whose setup is timed and lists it.

At global placement the tie cells that drive the SRAMs' unused inputs still lie inside the 10 um SRAM keep-out, since they are only legalized later, so the floorplan check fails on the global placement and runs on the detailed placement.

What was not checked
--------------------

An estimate of the partition's static drop at placement, at the typical corner with 20% activity on every net, gave:

.. code-block:: text

   Total power      : 2.57e-02 W
   Worstcase IR drop: 1.55e-03 V
   Percentage drop  : 0.13 %        (VDD; VSS 0.17 %)

The clock trees, hold, the fast corner, routing, antennas, flat timing across the hierarchy and the top's static drop were not run.
At the top, the logic gathers around the partitions' pin groups at the centre of the band rather than spreading from west to east.
