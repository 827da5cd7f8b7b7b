Top repairs after global routing in release 2.1
===============================================

At the top level the timing repair after global routing resized 666 cells and added 299 buffers in release 2.1, where release 2.0 resized 366 and added none, and hold repair then added 591 buffers against 52.
Release 2.0 here is commit 7964297 rebuilt with ``make release-2.0``, and release 2.1 is commit e13768c from its clean ``make signoff THREADS=8``.
Both databases were read, and the global routing stage of each was run again from its ``4_cts.odb`` with the stage's own hooks and repair commands.
The rerun gave the logged repairs exactly (136 and 139 design buffers, 366 and 666 resized cells, 0 and 299 timing buffers), and 56 and 594 hold buffers where the flow's single repair call gave 52 and 591.

Cause
-----

The spare clusters are not what moved the layout.
Global placement runs before any cluster exists, and it already put the same cells of the two releases 89 um apart at the median (mean 108 um, 90th percentile 219 um), and the named cells 93 um apart at the very first placement (``3_1_place_gp_skip_io``).
The netlist that enters placement differs by three cells: the floorplan stage's repair times the partition's views, which changed with the partition's own clusters and decap, and it added 252 timing and 2 hold buffers in release 2.1 against 253 and 4.
The legalisation that settles the clusters then moved the 16,801 cells that both releases have by 10.2 um on average against 9.3 um in release 2.0, and the 304 cells that global placement had left under the 37 cluster footprints by 9.6 um, no more than the rest.

The new placement shifted the paths that the repairs work on, and these are paths that the flow leaves to placement and to the tree builder:

* Global placement put the core reset synchronizer (``u_core_reset``) and its test bypass mux (``_15192_``) at the band's edge, and legalisation set them in the band at y = 1183 um. In release 2.0 it had put them in the south channel's thinned part, and legalisation brought them about 300 um down into the channel's fixed rows beside the clock muxes, within 400 um of the ``rst_n`` pin on the south edge. The design repair, which buffers nets ahead of reset pins that switching neighbours could flip, put 11 buffers on the now 1.2 mm ``rst_n`` net, and the test-mode path from ``rst_n`` through the bypass to the core's reset pins became the worst path in the design (+0.694 ns, with the mux reached at 2.76 ns against 0.80 ns in release 2.0).
* The tree behind ``u_mux_top`` came out with 14 levels and 874 buffers, against 11 levels and 759, while the ring's tree behind ``u_mux_ring`` became about 0.2 ns shorter. Under the shift clock both ends of the ring-to-core crossing are timed (``u_control_ring.committed_set`` to ``core_set``), since ``flow.sdc`` cuts that crossing for hold only between ``ring_clk`` and ``clk``. On the worst crossing the capture clock now arrives 0.38 ns after the launch clock at the fast corner, against 0.16 ns, and its hold slack fell from +0.12 ns to -0.04 ns.

No endpoint failed setup and no net broke a slew, capacitance or fanout limit before the repairs, in either release.
The setup repair sizes every cell against a margin that it keeps in hand, with wires taken a little worse.
After its first sizing pass 39 endpoints were inside that margin in release 2.1 (3 in release 2.0), the worst being ``u_bank3/scan_in[3]``, a half-cycle path from lockup latch ``scan_lockup_19`` timed under ``clk`` (+0.815 ns before the timing repair, against +1.171 ns for the worst such path in release 2.0).
Of the 299 buffers, 104 went on the ``scan_en`` tree, 74 behind the two reset bypass muxes, 14 on ``scan_mode``, 12 on ``ring_rst_n`` and 9 on ``rst_n``, so 213 serve test and reset control, and the other 86 lie on other nets, no more than 3 on any one.

Hold repair worked on these endpoints, each under the 0.1 ns margin before the timing repair (the rerun lists 478 in release 2.1, and the flow's log counts 479 after its setup pass):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Clock group
     - 2.0
     - 2.1
   * - Ring-to-core crossing, ``core_set`` D pins
     - ``scan_clk`` only
     - 0
     - 312
   * - ``scan_in`` ports to the chain heads, SCD pins
     - ``scan_clk`` only
     - 20
     - 20
   * - SRAM data and address pins, SCD hops, D pins
     - both groups
     - 24
     - 116
   * - Detection inputs and others
     - ``clk`` or ``ring_clk`` only
     - 8
     - 30

The buffers went 318 on the crossing, 160 on the partitions' outputs into the output merge's entry registers (in ``clk``, where the entries' clock from the top's tree arrives about 0.7 ns after the partition's pin) and 113 elsewhere, against 4, 21 and 27 in release 2.0.
Note that 332 of the 478 endpoints are timed only in the shift clock's group.

The south channel's fixed rows hold the clock muxes and the roots of their trees.
Within 40 um by 80 um round the muxes there are now 15 clock buffers against 9, and a cluster (``spare_r0_c9_1``, 17 cells) stands in the rows at y = 321 to 340 um, where release 2.0's bypass mux and first synchronizer stage sat after the clock tree.
The number of repair buffers that global routing added in that window is unchanged (23 and 24).
Release 2.1's decap step placed no decap for the 23 root elements (``5_decap.rpt``), and release 2.0 had no decap.
The rise of the sweep window's drop at the muxes from 0.572% to 0.729% fits the extra clock buffers there better than repair buffers, but the drop was not analysed again.

Change for the next base-layer revision
---------------------------------------

Release 2.2 keeps release 2.1's base layers, so nothing changes now.
At the next base-layer revision the top must stop leaving the test-mode reset path and the roots of the mux trees to global placement.
Instantiate the bypass of ``reset_sync`` as a kept mux cell, as ``clock_mux.v`` does for the clock muxes, and fix it with both synchronizer registers of ``u_core_reset`` in the south channel's fixed rows beside the ``rst_n`` entry and the clock muxes, where the flow already fixes the muxes, stagger lines and chain ends.
The cluster that covers the stagger lines' rows must then stand lower in the fixed rows, clear of the rows beside the muxes (``SPARE_KEEP_OUT``), so that the roots' buffers and their decap find room there.
The skew between the trees behind ``u_mux_top`` and ``u_mux_ring`` under the shift clock is not bounded by any setting, since ``-max_skew`` holds within one tree, so the crossing's hold repair will still follow the trees' depths until it is bounded or the crossing is cut for hold in shift with the shift simulation as proof.

Log and report lines
--------------------

The timing repair after global routing, release 2.0 and then release 2.1 (``5_1_grt.log``):

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.830 |        0.0 |      0 | u_pass_bus.stage_east\[26\]$_DFF_PP0_/RESET_B
          1s |       0 |     255 |        0 |      0 |     6 |    +0.0% |    0.654 |       -0.1 |      3 | u_output_merge.pnt_tdata\[37\]$_DFF_PP0_/D
   [INFO RSZ-0051] Resized 366 instances: 197 up, 0 up match, 169 down, 0 VT
   [INFO RSZ-0046] Found 52 endpoints with hold violations.

   [INFO RSZ-0098] No setup violations found
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.694 |        0.0 |      0 | u_control_ring.core_set\[150\]$_DFF_PP0_/RESET_B
          1s |       0 |     217 |        0 |      0 |     0 |    -0.0% |    0.262 |       -3.1 |     39 | u_bank3/scan_in[3]
       final |       0 |     666 |      299 |      0 |     0 |    +0.1% |    0.789 |        0.0 |      0 | u_bank3/scan_in[3]
   [INFO RSZ-0040] Inserted 299 buffers.
   [INFO RSZ-0046] Found 479 endpoints with hold violations.

The clock tree of ``clk``, release 2.0 and then release 2.1 (``4_1_cts.log``):

.. code-block:: text

   [INFO CTS-0018]     Created 759 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 11.
   [INFO CTS-0018]     Created 874 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 14.

The worst ring-to-core crossing before the timing repair, fast corner, release 2.1:

.. code-block:: text

                  0.02    0.00    0.65 ^ u_control_ring.committed_set[18]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                  0.02    0.00    0.94 ^ u_control_ring.core_set[18]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                  0.02    0.00    1.03 ^ u_control_ring.core_set[18]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.04   slack (VIOLATED)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Slew, capacitance and fanout violations before repair
     - 0
     - 0
   * - Worst setup slack before the timing repair, slow corner
     - +0.830 ns
     - +0.694 ns
   * - Test-mode path ``rst_n`` to reset pins, after the design repair
     - +1.35 ns
     - +0.69 ns
   * - Endpoints inside the setup repair's margin after its first pass
     - 3
     - 39
   * - Cells resized and buffers added by the setup repair
     - 366 and 0
     - 666 and 299
   * - Hold endpoints under 0.1 ns, and hold buffers
     - 52 and 52
     - 479 and 591
   * - Worst ring-to-core crossing: clock skew and hold slack, fast corner
     - 0.16 ns, +0.12 ns
     - 0.38 ns, -0.04 ns
   * - Distance of the same cell between the releases after global placement, median
     -
     - 89 um
   * - Legalisation move of the common cells, mean, and moves over 50 um
     - 9.3 um, 372
     - 10.2 um, 476
   * - Core reset bypass mux after detailed placement
     - south channel, (1416, 370) um
     - band, (1376, 1187) um
   * - Sweep window's drop at the south-channel muxes
     - 0.572%
     - 0.729%

Commands
--------

The scripts were run from a scratch folder outside the project and are not kept.
The router is ``$(PNR)`` of ``tools/tools.mk``.
Each global routing rerun read one release's build and that release's own flow scripts:

.. code-block:: sh

   STATE_BUILD=<build> STATE_OUT=<out> FLOW_COMMON_DIR=<checkout>/flow/common \
     FLOW_LEVEL_DIR=<checkout>/flow/snook_cp PLATFORM_DIR=/opt/orfs/flow/platforms/ihp-sg13g2 \
     PARTITION_DIODE_CELL=sg13g2_antennanp MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
     CHANNEL_ADJUSTMENT=0 CHANNEL_LINE_MARGIN=7.2 $PNR -threads 2 -exit grt_repair.tcl
   EXTRA_REPORTS=paths.tcl NO_REPAIR=1 ...    # the same, with path reports and no repair
   EXTRA_REPORTS=gentry.tcl NO_REPAIR=1 ...   # entry registers of the output merge, release 2.1
   STATE_BUILD=<build> FIRST_NUMBER=<first new buffer> STATE_OUT=<list> $PNR -exit new_buffers.tcl
   python3 displacement.py
   python3 blockage_moves.py
   python3 places.py 4_1_cts '_15192_' 'u_core_reset.*' 'clkbuf_0_*'
   python3 mux_neighbours.py

``grt_repair.tcl`` adds the partition diodes, routes, runs the design repair, lists the endpoints under each margin and then repairs setup and hold in two calls, and ``grt_state.tcl`` lists them before any repair.
``new_buffers.tcl`` lists every buffer that global routing's repairs added, from ``5_1_grt.odb``, with its first driver upstream and its loads.
The Python scripts compare the cells' places in the DEFs of ``3_1_place_gp_skip_io``, ``3_3_place_gp``, ``3_5_place_dp``, ``4_1_cts`` and ``6_final``.

What was not checked
--------------------

* Static and sweep IR drop were not run again, so the extra clock buffers by the muxes are not shown to be the reason for the higher drop.
* The router names only the worst of the 39 endpoints inside the setup repair's margin, so its buffers are attributed by their drivers and loads alone.
* Why hold repair put 160 buffers on the partitions' outputs, whose hold slack was 0.09 to 0.3 ns before the repair with one endpoint under the margin, was not found.
* Global placement was not rerun on release 2.0's netlist with release 2.1's partition views, so the three-cell difference is shown to enter before placement but not shown to be the only trigger.
* The proposed fixed places and the skew bound were not tried, and nothing in the flow was changed.
