Top repairs of release 3.0
==========================

Release 2.1's top left the test-mode reset path and the roots of the mux trees to global placement, and its repairs buffered 312 crossing D pins under the shift clock and 160 partition outputs into the output merge (``runs/top-repair-2.1.rst``).
Release 3.0 is a base-layer revision, so each of these was taken up at the grade.
Figures for release 3.0 are from the top's flow logs of commit 86200c4, built at 8 threads, and from its final database.

Core reset bypass
-----------------

The bypass of ``reset_sync`` is now ``reset_mux``, one ``sg13g2_mux2_2`` named ``u_cell`` as in ``clock_mux``, which synthesis keeps and the top's flow sets ``dont_touch``.
It applies to all three synchronizers (``u_core_reset``, ``u_ring_reset`` and the partition's ``u_reset_sync``), because they are one module.

The first layout with both ``u_core_reset`` registers and the mux fixed in the channel's fixed rows, the two rows after the clock muxes, met the test-mode path (+0.232 ns at 7.69 ns) but crowded those rows to 124% of their routing (116% before) and left overflow after the repairs.
The core tree's trunk out of the channel then took 0.61 ns at the fast corner against 0.20 ns on the placement estimate, so the top's registers arrived about 0.3 ns later at global route than after the tree, and hold repair put 1,057 buffers in (738 on the crossing and 243 on partition outputs).
The same layout missed recovery by 0.165 ns at 7.69 ns from the channel to the pass-through registers 1.4 mm away, and after the routed repair it broke the capacitance limit on two hold buffers and the port skew limit on seven chain-end registers.
The fixed placement was therefore not kept.

The synchronizer stands where placement puts it, near the middle of the die, and the registers fixed in the channel (the chains' first and last registers), which take their clock near the tree's root, get the release through a branch of their own from the mux (``flow/snook_cp/reset_branch.tcl``).
Without the branch they missed recovery by 0.186 ns at 7.69 ns at the end of a 35-buffer chain through the band; with it the top signs off at +0.284 ns.
The test-mode path from ``rst_n`` across the die is bounded by one shift period, 20 ns, which the interface's test sequence now requires of the tester; at one core period it had missed by 1.31 ns at 7.69 ns and by 0.30 ns at 8.70 ns on the layout without the fixed placement.

Ring-to-core crossing in shift
------------------------------

Only the ``shift`` mode times the 312 ``core_set`` D pins for hold: ``shift.sdc`` puts ``scan_clk_top`` on the outputs of both ``u_mux_top`` and ``u_mux_ring``, so launch and capture are one clock, and the scan flop's D hold check carries no condition on its scan enable.
``func.sdc`` and ``capture.sdc`` cut ``ring_clk`` to ``clk`` for hold, and ``flow.sdc`` times the crossing under ``scan_clk`` as sign-off does, so the flow's constraints already follow sign-off there.
After the tree, ``flow/snook_cp/post_cts_top.tcl`` puts buffers at the ring tree's root until the crossing keeps the flow's hold margin at the fast corner, at most six and never so many that the ring tree lags the core tree by more than 0.05 ns there.
Six buffers took the crossing from -0.099 ns to +0.127 ns after the tree, and the final layout has no hold buffer behind ``committed_set``.

Partition outputs into the merge
--------------------------------

The partition's timing view carries its insertion as clock tree path arcs, 0.85 to 1.08 ns at the slow corner and 0.37 to 0.47 ns at the fast corner.
After the tree the boundary hold from the partitions' outputs into the merge's entries was +0.21 ns or more at the fast corner, and no hold buffer went there.
At global route the top's registers arrive later than the placement estimate showed while the partitions' short branches do not move, and hold repair then buffers the partition outputs.
A view with both arcs set to their midpoint, ``-no_insertion_delay`` and ``-max_skew 0.08`` were tried on the placed top and none was kept: the first moved the partition pins by under 0.01 ns, and the other two made the crossing worse.
The final layout has 183 hold buffers behind partition outputs (61, 58, 42 and 22 for the four copies), against 160 in release 2.1; this stays open.

Repair after routing
--------------------

Both levels now repair setup and hold once more on the extracted wires after detailed routing, then capacitance, and route the changed nets again (``flow/common/routed_repair.tcl``).
At the top this inserted 45 hold buffers and 6 capacitance buffers and changed 58 cells in all.

Buffers against releases 2.0 and 2.1
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
     - 3.0
   * - Clock buffers of the core tree
     - 759
     - 874
     - 1,089
   * - After the tree: hold endpoints and hold buffers
     - Not recorded
     - Not recorded
     - 222 and 314
   * - Global route: design repair buffers
     - 136
     - 139
     - 177
   * - Global route: setup repair, resized cells and buffers
     - 366 and 0
     - 666 and 299
     - 181 and 0
   * - Global route: hold endpoints and hold buffers
     - 52 and 52
     - 479 and 591
     - 103 and 270
   * - After detailed routing: hold buffers
     - None (no such step)
     - None (no such step)
     - 45
   * - Hold buffers in the final layout, behind ``committed_set`` and behind partition outputs
     - 4 and 21 at global route
     - 318 and 160 at global route
     - 0 and 183 in all

The last row's release 3.0 figures count every hold buffer of the final database by the first cell ahead of it that is not a hold buffer; releases 2.0 and 2.1 counted global route's alone.
