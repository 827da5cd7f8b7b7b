Global routing overflow of the gated top
========================================

The first layout of the gated top (RTL of commit 50f2846, flow at 8 threads, the settings that ``make signoff`` uses) left global routing over its adjusted capacity at the die's centre, where release 1.1's top had ended clean.
Detailed routing then finished with 0 violations, so the layout is complete, but the plan is that detailed routing starts with no overflow.

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.     (first route)
   [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 19 tracks; all have free tracks.   (after timing repair)
   [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.   (last incremental route)

Every edge that stays over is horizontal and lies in one column of routing cells, x 1425.6 to 1432.8 um, between y 1368 and 1612 um in the band.
That column is the first one east of the channel line, which the flow leaves open across the band (``flow/snook_cp/routing_layers.tcl``), and the band's layer adjustments start inside it.
The router gives its edges a horizontal capacity of 13 to 15 tracks, and the nets that it names over them are the pass-through bus, the output merge's input buffers and clock leaves.
Release 1.1 had the same column over by 27 and 24 tracks during its incremental routes, which then cleared it.

The gated top needs more repair than release 1.1's.
After the clock tree the gating checks of the ray engines' axis gates were the worst setup ends (0.319 ns, against 0.729 ns for release 1.1's worst end), because their enables run from another engine's update address through the crossbar's arbitration and the accept into the engine, and the gate's clock pin sits ahead of its registers in the tree.
The repair then resized 968 cells and added 610 buffers, where release 1.1's took all its changes back.
At global routing it added 310 setup and 478 hold buffers (release 1.1: none and 268).

Attempts
--------

Each was run from the global route stage, or for the RTL change from synthesis and for the placement change from the floorplan, and judged at global routing.

.. list-table::
   :header-rows: 1

   * - Change
     - Edges over after the last incremental route
     - Outcome
   * - None (first gated layout)
     - 10 edges, 11 tracks
     - The release's layout
   * - The open line snapped outward to whole 7.2 um routing cells, so that no cell is clipped by the band's adjustment
     - 29 edges, 30 tracks, in the two new boundary columns (x 1375.2 to 1382.4 and 1432.8 to 1440.0 um)
     - Reverted. The overflow follows the line's edge, where its nets turn into the band, whatever cell it falls in.
   * - The first cell either side of the line at half the band's adjustment, set as a second region over the band's
     - 657 edges, 1,705 tracks
     - Reverted. The overlapping region adjustments did not act as one halved value.
   * - The engines' axis-gate enables without the crossbar's accept (``~busy & ray_offer`` or ``busy`` and the axis), with the registers holding their value on a stall
     - 3 edges, 3 tracks; worst end after the tree 0.701 ns; 326 buffers at the tree, 358 hold buffers at global routing
     - Not taken. Its enables are a superset of the load condition, which the specification's rule for gate enables does not allow.
   * - A 50% density limit over the channel line and two routing cells either side, across the band between its mouths (``flow/snook_cp/macros.tcl``)
     - None, after the first route and after every incremental route; 169 setup and 52 hold buffers at global routing
     - Taken (commit 7964297). The output merge's input buffers, which sat on the column, move aside, and the line's nets find free tracks where they turn into the band.

The fourth change treats the cause in the placement: the column carried both the line's nets turning into the band and the pins of the cells placed on it, of which the output merge's input buffers were the most (234 cells in a box 100 um wide and 300 um tall over the column, beside 221 of the diodes at the partitions' pins).
The mouths of the channel already had such a limit, and the line's crossing of the band now has one too.
Release 2.0 is built with it.
