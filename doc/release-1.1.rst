Snook-CP release 1.1
====================

Release 1.1 is commit 6d46904 of this repository.
It changes one rule of the sweep: a voxel is emitted only when its hit count is at least 2 (release 1.0: at least 1) and its score passes the threshold.
A voxel with one hit is cleared like one with none, is never emitted, and returns its output credit at once, so a point record's ``hits`` is 2 to 65,535.
The trailer record and every other rule are as in release 1.0.

The change
----------

The rule lies in ``frame_sweep`` inside ``voxel_bank``, so all four copies of the partition take it from one ECO.
The ECO is a scripted stage on the partition's routed 1.0 database (``flow/voxel_bank/eco_two_hits.tcl``), which moves one input of the hit count's zero detect onto a count bit that the same gate already reads.
No cell is added, removed or moved, two nets are routed again, and the partition's LEF is unchanged, so the top's own layout stands as released and only its GDS takes the new partition.
The RTL, model, case generator, cases and both benches change through the patches in ``eco/two_hits``, applied to a copy of the released sources, and the released files are as they were (``signoff lock`` passes).
The specification's section on the release 1.1 ECO describes the method, and ``runs/eco-two-hits.rst`` the edit and its figures.

What is delivered
-----------------

``make handoff`` builds release 1.1 into ``build/handoff-1.1``, as the hand-off guide describes: the ECO partition's GDS, netlists with and without physical cells, SPEF and Liberty at three corners with its unchanged LEF, the top's GDS with the ECO partition merged in and the top's views written against it, the scan definitions and chain order, the stagger table and the IR reports of every window.
The manifest names release 1.1 and the commit.
``make handoff HANDOFF_RELEASE=1.0`` still builds release 1.0's hand-off from the released layouts.

Runs it rests on
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it gave
   * - ``make signoff`` from a clean checkout of 6d46904, 8 threads
     - Both release 1.0 levels rebuilt to their recorded final DEFs, the ECO applied, SIGNOFF PASS on ``voxel_bank``, ``snook_cp``, ``voxel_bank_eco`` and ``snook_cp_eco``, and every own check passing on both releases (``runs/release-1.1.rst``)
   * - ``signoff run --release`` on both ECO configurations, on the same layouts
     - SIGNOFF PASS on ``voxel_bank_eco`` (32 checks) and ``snook_cp_eco`` (33 checks, ``levels``, ``faults`` and ``record`` among them) (``runs/release-1.1.rst``)
   * - ``make handoff`` and ``make handoff-check`` on the same layouts
     - 79 files, all matching the manifest; the release 1.0 hand-off built from the same checkout matches its own
   * - ``make ci`` in a clean checkout
     - 10 of 10 steps passed in 13 minutes, on commit 22d73c5

What is open
------------

* Three mutants survive the mutant check, which passes its bars, the same three as in release 1.0: a lane's ``modify_valid`` reset in the partition, which no port can show, and two clock polarities into the banks at the top, whose only effects are latencies that the interface description leaves free or shift behaviour that the RTL has no chains for (``runs/mutant-survivors.rst``).
* In the top's cases only ``thresholds``, ``backpressure``, ``config`` and ``reset_core`` tell the two-hit rule from the one-hit rule, since the one-hit voxels of the other cases also fail their scores. The partition's bench tests the rule directly in its run ``two_hits``.
* The equivalence of the final netlists with the RTL proved every compare point in the release run, but an earlier run of the same ECO database left 38 of 4,576 of the partition's to 20,000 random cycles, as release 1.0's runs did; the prover's reach varies from run to run.
* As in release 1.0, the stagger's margins are 57 ps over the least step at the fast corner and 95 ps under the window at the slow one, and the top's timing models leave out the path exceptions that name ``-through`` or ``-to`` points.

What was not run
----------------

The kit's antenna deck, in the stricter copy that release 1.0 ran once, gives no credit for a diode that only a higher metal joins; it was run once on release 1.1's merged top GDS of the release checkout (outside the project's checks, about 21 minutes) and found no marker.
It was not run on a planted fault.
These were not run:

* The floorplan check's chain trace on the ECO partition's routed DEF, which stops at the hold cells on the scan nets; the shift simulation of the ECO netlists runs every chain instead.
* As in release 1.0: the kit's density rules at either level and its extra DRC rules on the top, dynamic IR drop, and gate-level simulation with delays.
