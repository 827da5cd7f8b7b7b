Release 1.1: the two-hit ECO on the released partition
======================================================

Release 1.1 emits a voxel only when it has at least two hits.
The change was made as an ECO on the routed database of release 1.0's partition, and everything below comes from one ``make signoff THREADS=8`` in a clean checkout of commit 6d46904 unless a line names another run.

Start database
--------------

``make signoff`` built both release 1.0 levels first, at 8 threads, and compared their final DEFs with the checksums in ``runs/release-1.0-final-defs.sha256``:

.. code-block:: text

   release-defs: PASS .../build/flow/voxel_bank/results/ihp-sg13g2/voxel_bank/base/6_final.def equals release 1.0's voxel_bank final DEF (adf0b73ca6cb2c3d516efc00f497f7b73b0523584b9587af10b9b298e03a89d1)
   release-defs: PASS .../build/flow/snook_cp/results/ihp-sg13g2/snook_cp/base/6_final.def equals release 1.0's snook_cp final DEF (09058573ddde62e532f6b977411024297aac732addc4147824e1c12f7a0b31a5)

The checksums are those of the release run's DEFs (``runs/closure-signoff.rst``), which an earlier working build from another folder had also given.
The check was seen to fail once, on the partition's DEF with one comment line appended:

.. code-block:: text

   release-defs: FAIL voxel_bank final DEF is d51108b01a20f701d9d869b4bedff097976a16588ee05fe7117e78c1b0ad7d75, release 1.0's is adf0b73ca6cb2c3d516efc00f497f7b73b0523584b9587af10b9b298e03a89d1

Netlist edit
------------

In the released netlist the zero detect of the swept hit count starts with a four-input NOR on the count's four lowest bits, which are also the data inputs of the candidate registers.
The ECO stage found it by query and moved one input:

.. list-table::
   :header-rows: 1

   * - Cell
     - Pin
     - Before
     - After
   * - ``remap2963`` (``sg13g2_nor4_1``)
     - ``A``
     - ``_00848_``: count bit 0, the D input of ``u_frame_sweep.candidate_hits[0]``
     - ``_00813_``: count bit 1, the D input of ``u_frame_sweep.candidate_hits[1]``, already on pin ``D``

The gate's other inputs (``B`` on bit 3, ``C`` on bit 2, ``D`` on bit 1) stay, so it now reports bits 3 to 1 all zero, and the detect behind it reports a count of 0 or 1 as empty.
That drops such a voxel at the sweep's read, returns its credit at once and keeps its counts out of the candidate registers, as the patched RTL does.
``_00848_`` still drives the candidate register's D input, so the count that a record carries is unchanged.

The stage's log:

.. code-block:: text

   ECO: the count's lowest bit is net _00848_
   ECO: remap2963 (sg13g2_nor4_1) pin A moves from _00848_ to _00813_
   ECO: wrote two_hits/6_1_fill.odb

The router routed the two nets again with 0 violations and the antenna check found 0 faults.
The stage takes under half a minute.
Run on its own output, where bit 0 no longer feeds a NOR gate, it stops as it should:

.. code-block:: text

   FLOW-FAIL: expected one zero-detect gate on the count's lowest bit, found 0

``runs/voxel_bank_eco_before.png`` and ``runs/voxel_bank_eco_after.png`` (``make eco-pictures``) show the two nets highlighted over the partition's cells, before and after.

Frozen figures
--------------

The goals were committed with the configurations, before the ECO ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``voxel_bank_eco``
     - Goal
     - ``snook_cp_eco``
     - Goal
   * - Cells added
     - 0
     - at most 0
     - 0
     - at most 0
   * - Cells removed
     - 0
     - at most 0
     - 0
     - at most 0
   * - Cells resized
     - 0
     - none
     - 0
     - at most 0
   * - Cells moved
     - 0
     - at most 0
     - DEF equal to release 1.0's
     - none
   * - Nets rerouted
     - 2
     - at most 2
     - DEF equal to release 1.0's
     - none

The partition's frozen table compares its final DEF with release 1.0's and found 0 changes of ports, pins, pin order, outline, placement, clock tree and base layers.
Its LEF, written again from the ECO database, equals release 1.0's byte for byte (``eco: the partition's LEF equals release 1.0's``).
The sign-off command refuses a frozen start that equals the final layout (``frozen.start is the final layout itself``), and the top's own layout in release 1.1 is release 1.0's, copied.
The top's table therefore compares ports, netlist and clock tree with the released final netlist (0 changes), and ``make eco-top-frozen``, among the own checks, holds the copied DEF to the released checksum, which covers the cells moved and nets rerouted that a netlist start cannot give.

Equivalence
-----------

The sign-off command's ``equiv`` check proved the ECO partition's final netlist equal to the patched partition's synthesis, the reference that ``make eco`` writes from the patched RTL: 31 of 31 outputs, and the next states, clocks and resets of 1,099 of 1,099 registers, and 1,248 of 1,248 SRAM inputs, with ``scan_en`` held at 0 and the scan outputs left out.
Its ``rtl`` check paired every register of the patched RTL with the netlist.
No compare point was left to random cycles in this run, at either level of either release.
An earlier run on the same ECO database, with only the layout checks, left 38 of 4,576 compare points of the partition to 20,000 random cycles, as release 1.0's runs did, so whether the prover closes them within its time varies from run to run.

Before and after
----------------

Release 1.0's figures are from the same ``make signoff``, which signed off both releases side by side.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``voxel_bank``
     - ``voxel_bank_eco``
     - ``snook_cp``
     - ``snook_cp_eco``
   * - Setup slack, slow corner, func and capture
     - +0.630 ns
     - +0.630 ns
     - +0.6775 ns
     - +0.6775 ns (0.03 ps less)
   * - Setup slack, slow corner, shift
     - +5.152 ns
     - +5.152 ns
     - +1.585 ns
     - +1.585 ns
   * - Setup slack, fast corner, func and capture
     - +4.844 ns
     - +4.844 ns
     - +2.754 ns
     - +2.754 ns
   * - Setup slack, fast corner, shift
     - +6.144 ns
     - +6.144 ns
     - +3.224 ns
     - +3.224 ns
   * - Hold slack, slow corner, every mode
     - +0.328 ns
     - +0.328 ns
     - +0.203 ns
     - +0.203 ns
   * - Hold slack, fast corner, every mode
     - +0.082 ns
     - +0.082 ns
     - +0.052 ns
     - +0.052 ns
   * - Power, sign-off workload, typical corner
     - 8.91 mW
     - 9.23 mW
     - 55.38 mW
     - 56.64 mW
   * - Static drop, sign-off workload
     - 0.036%
     - 0.035%
     - 0.246%
     - 0.247%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - Placed cells
     - 8,065
     - 8,065
     - 25,364
     - 25,364
   * - Logic cells at synthesis
     - 5,139
     - 5,267 (the patched reference)
     - 18,671
     - 18,671
   * - Wire length
     - 482,963.0 um
     - 482,963.0 um (0.06 um less)
     - 1,700,561.6 um
     - 1,700,561.6 um

The partition's slacks are equal to 0.01 ps, since the moved input is on no worst path.
The partition's workload run ends at 129 us instead of 140 us, because fewer records have to leave the bank, so the same switching averages 3.5% more power over the shorter run.
The top counts each copy with the partition's own run, which accounts for its 1.26 mW more.
The logic cells at synthesis count the patched partition's own synthesis, which is only the equivalence reference; the layout keeps release 1.0's cells.

Test cases
----------

The released cases rested on one-hit voxels, so the case generator and the stimuli were patched with the RTL (design review row E1).
Each case keeps its purpose, and one-hit voxels lie next to emitted ones.
Record counts are those of the expected outputs, trailers included:

.. list-table::
   :header-rows: 1

   * - Case
     - 1.0 records
     - 1.0 records with ``hits`` = 1
     - 1.1 records
   * - ``workload``
     - 554
     - 0
     - 554 (stimulus unchanged)
   * - ``collide``
     - 29
     - 0
     - 29 (stimulus unchanged)
   * - ``frame_edge``
     - 162
     - 139
     - 155
   * - ``thresholds``
     - 188
     - 169
     - 198
   * - ``conflicts``
     - 7
     - 0
     - 7 (stimulus unchanged)
   * - ``backpressure``
     - 740
     - 700
     - 740
   * - ``edges``
     - 22
     - 9
     - 18
   * - ``walks``
     - 139
     - 119
     - 121
   * - ``config``
     - 63
     - 63
     - 69
   * - ``reset_core``
     - 424
     - 407
     - 415
   * - ``reset_ring``
     - 83
     - 74
     - 77
   * - All
     - 2,411
     - 1,680
     - 2,383

``config`` still carries ``PITCH`` and ``BASE`` into its records, ``thresholds`` still meets its thresholds from both sides and now gives every bank a two-hit voxel that the exposure weight's top bit decides, and ``backpressure`` still fills the 512-record buffer with over 600 points in one frame.

Bench and mutants
-----------------

Both ECO benches passed every run: the partition's nine (its eight released runs and ``two_hits``) and the top's twelve, at 9.00 cycles per detection.
The partition's ``two_hits`` run checks that 512 single hits with passing scores give no point and return their credits at once (the sweep ends 2,067 cycles after its token, against a bound of 2,088), that two hits exactly at the threshold are emitted, that counts of 2 to 32,768 and a saturated count are emitted, that single hits in two frames running give no point (the sweep cleared the first), and that second hits that reach the sweep's read by forwarding from the lane's pipeline are emitted.

.. list-table::
   :header-rows: 1

   * - Check
     - ``voxel_bank_eco``
     - ``snook_cp_eco``
   * - Coverage, lines and branches
     - 100% (198 of 198), 98.8% (83 of 84)
     - 100% (705 of 705), 99.4% (331 of 333)
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - Fault ``one_hit_rule``
     - caught by ``workload`` (``expected lane 2 word 66 hits 2, seen lane 2 word 65 hits 1``)
     - caught by ``thresholds``

The survivors are release 1.0's (``runs/mutant-survivors.rst``): a lane's ``modify_valid`` reset in the partition, and two clock polarities into the banks at the top.
Before the sign-off command's fault run was written, the released ``frame_sweep.v`` was copied over the patched copy by hand, with an earlier version of the ``thresholds`` case: eight of the partition's nine runs failed, and at the top ``thresholds``, ``backpressure``, ``config`` and both ``reset_core`` runs failed, each on the bench's new check that every point has at least two hits.
Note that the one-hit voxels of ``walks``, ``frame_edge`` and ``reset_ring`` also fail their score, so only ``thresholds``, ``backpressure``, ``config`` and ``reset_core`` tell the two rules apart at the top.

What failed on the way
----------------------

* The first ``voxel_bank_eco`` configuration was run with the released benches and cases and failed every bench run on the first expected one-hit record (``expected lane 2 word 65 hits 1, missing``), as the patched RTL must.
* The top's frozen table first started from the released final DEF, which the copy in the ECO folder equals byte for byte, and the sign-off command refused it (``frozen.start is the final layout itself``). It now starts from the released final netlist, with the DEF checksum as an own check.
* The top's mutant draw on the first patched cases left ``u_bank3.w_exposure[7]`` stuck at 0 alive (27 of 30), which the released ``thresholds`` case had caught through a one-hit voxel in bank 3. Two more stacks in ``thresholds`` give banks 1 and 3 a two-hit voxel whose pass at the exposure weight of 200 turns on that bit, as banks 0 and 2 had, and the draw then caught it (28 of 30, the two survivors of release 1.0).
* The first clean ``make signoff`` stopped in its parallel phase: the ECO's GDS step started before the final report had written its DEF, and the top's stock flow failed beside it, both because the flow's sub-makes took jobs from the parallel phase. The flow's sub-makes now run one step at a time.
* The parallel phase also passed its halved thread count to the top's synthesis, which the released DEF was not recorded at; every synthesis and layout step of ``make signoff`` now runs at 8 threads. The ECO stage hashed its thread count, so a later ``make handoff`` at 4 threads redid it; it now always runs at 8 (at 4 it gave the same DEF).

Not checked
-----------

The stricter copy of the kit's antenna deck that release 1.0 ran once was run on release 1.1's merged top GDS from the release checkout (about 21 minutes, outside the project's checks) and found no marker, as on release 1.0's.
These were not checked:

* The chain trace of the floorplan check on the ECO partition's routed DEF: hold repair put delay cells on the scan nets, which the trace does not follow, so the routed check covers the other 16 floorplan targets and the shift simulation runs the chains on the ECO netlists.
* The hold buffers' script does not check that a database belongs to the level it is given, and the stagger script does not check which design its parasitics are of; both were seen to take a wrong input without failing.
* As in release 1.0: the kit's density rules, its extra rules on the top, dynamic IR drop and gate-level simulation with delays.
