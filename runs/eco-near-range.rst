Near-range blanking ECO on the top
==================================

Release runs
------------

``make release-signoff THREADS=8`` on the build of the clean run of commit 785aad1 (26 minutes) ended with::

   SIGNOFF PASS voxel_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS snook_cp: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS snook_cp_eco: 33 passed; not applicable: rebuilt

``make handoff THREADS=2`` and ``make handoff-check`` on the same build ended with::

   handoff: PASS 82 files in build/handoff match manifest.txt

Release 2.2 drops every detection whose range bin is below 16 (``range[11:4]`` all zero) at the entry to the ingress's second stage.
The change was made in metal only on the top's routed release 2.1 database, from nine cells of one spare cluster, and the partition is release 2.1's.
Every figure below is from one ``make signoff THREADS=8`` in an empty clean checkout of commit 541eadf, which built both 2.1 levels (their final DEFs equal to the checksums in ``runs/release-defs.sha256``), ran the ECO and signed off ``voxel_bank``, ``snook_cp`` and ``snook_cp_eco``, unless a line names another run.
The ECO's final DEF of that run (``55dc7af2...``) is byte-identical to the one made earlier in the working tree, on which the bench patches, pictures and partial runs were judged.
The final clean run, of commit 785aad1 (which changed only the ECO's netlist writer, see What failed on the way), gave the same DEFs, the ECO's ``55dc7af2...`` included, the same figures in ``runs/signoff.csv`` and the same own-check results, and so did a second clean checkout of 785aad1; ``runs/runs.csv`` lists both runs.

Base layouts
------------

``make signoff`` compares both 2.1 final DEFs with their recorded checksums before the ECO starts::

   release-defs: PASS voxel_bank's final DEF equals release 2.1's (53f4a12ba9eb407d00825ff9c5d6ce4acdd4b597bc2976a0e7421a8954ecfbce)
   release-defs: PASS snook_cp's final DEF equals release 2.1's (a19ec3f2ff84bb8d292566e07c954523c8479c5b2b110a39b01fb1a20e68c0b9)

The same check against release 2.0's checksums (``make release-defs-check RELEASE_BASE=2.0`` on the 2.1 build) failed on both levels, as it must.
The comment of ``flow/common/pre_detail_route.tcl`` changed in this release, which reran both levels' routing stage, and the DEFs still matched.

The edit
--------

``scripts/eco_edit.py`` compared the registers that reach each of 4,329 register and clock-gate inputs in release 2.1's final netlist and in the patched RTL's synthesis.
Two inputs gain ``s1_range[4]`` to ``s1_range[11]`` and nothing else, and no input gains any other register::

   eco-edit: u_ingress.s2_valid/D gains u_ingress.s1_range[10] ... u_ingress.s1_range[9], loses nothing
   eco-edit: u_ingress.u_s2_gate.u_cell/GATE gains u_ingress.s1_range[10] ... u_ingress.s1_range[9], loses nothing
   eco-edit: 7 other input(s) read fewer registers in the patched netlist, left to the equivalence check
   eco-edit: _14098_/A (sg13g2_and2_1) reaches only [('u_ingress.s2_valid', 'D'), ('u_ingress.u_s2_gate.u_cell', 'GATE')]

In release 2.1 one AND gate (``_14098_``, ``s1_valid & front_advance``) feeds both ``s2_valid``'s next state and ``u_s2_gate``'s enable, so the plan's two loads are one pin.
The seven narrower inputs are in ``u_bank_xbar`` and ``u_x_gate``, where synthesis of the patched RTL left out registers that the 2.1 netlist reads to no effect; sign-off's ``equiv`` proves the ECO netlist equal to that synthesis.

The ECO took cluster ``spare_r0_c3_1`` at (1243.7, 1213.5) um, the complete cluster nearest the nine registers in sum:

.. list-table::
   :header-rows: 1

   * - Register
     - Distance from the cluster's centre
   * - ``u_ingress.s1_valid``
     - 133.9 um
   * - ``s1_range[4]``, ``[5]``, ``[6]``, ``[7]``
     - 40.7, 64.8, 98.7, 86.7 um
   * - ``s1_range[8]``, ``[9]``, ``[10]``, ``[11]``
     - 53.8, 40.6, 38.2, 54.0 um

Every pin that moved, from the stage's log:

.. list-table::
   :header-rows: 1

   * - Cell (master)
     - Pin
     - Before
     - After
   * - ``spare_r0_c3_1_nor_a`` (``sg13g2_nor2_2``)
     - A, B, Y
     - ``tie_2_net``, ``tie_2_net``, open
     - ``s1_range[4]``, ``s1_range[5]``, ``eco_near_range_4_5_n``
   * - ``spare_r0_c3_1_nor_b`` (``sg13g2_nor2_2``)
     - A, B, Y
     - ``tie_2_net``, ``tie_2_net``, open
     - ``s1_range[6]``, ``s1_range[7]``, ``eco_near_range_6_7_n``
   * - ``spare_r0_c3_1_nand_a`` (``sg13g2_nand2_2``)
     - A, B, Y
     - ``tie_1_net``, ``tie_1_net``, open
     - ``eco_near_range_4_5_n``, ``eco_near_range_6_7_n``, ``eco_near_range_low``
   * - ``spare_r0_c3_1_aoi`` (``sg13g2_a21oi_1``)
     - A1, A2, B1, Y
     - ``tie_2_net`` three times, open
     - ``s1_range[8]``, ``s1_range[8]``, ``s1_range[9]``, ``eco_near_range_8_9_n``
   * - ``spare_r0_c3_1_mux`` (``sg13g2_mux2_1``)
     - A0, A1, S, X
     - ``tie_3_net`` three times, open
     - ``s1_range[11]``, ``s1_range[10]``, ``s1_range[10]``, ``eco_near_range_10_11``
   * - ``spare_r0_c3_1_inv_a`` (``sg13g2_inv_2``)
     - A, Y
     - ``tie_1_net``, open
     - ``eco_near_range_10_11``, ``eco_near_range_10_11_n``
   * - ``spare_r0_c3_1_nand_b`` (``sg13g2_nand2_2``)
     - A, B, Y
     - ``tie_1_net``, ``tie_1_net``, open
     - ``eco_near_range_8_9_n``, ``eco_near_range_10_11_n``, ``eco_near_range_high``
   * - ``spare_r0_c3_1_oai`` (``sg13g2_o21ai_1``)
     - A1, A2, B1, Y
     - ``tie_2_net``, ``tie_3_net``, ``tie_3_net``, open
     - ``eco_near_range_low``, ``eco_near_range_high``, ``s1_valid``, ``eco_near_taken_n``
   * - ``spare_r0_c3_1_inv_b`` (``sg13g2_inv_2``)
     - A, Y
     - ``tie_1_net``, open
     - ``eco_near_taken_n``, ``eco_near_taken``
   * - ``_14098_`` (``sg13g2_and2_1``)
     - A
     - ``u_ingress.s1_valid``
     - ``eco_near_taken``

The tie nets are the cluster's (``spare_r0_c3_1_tie_N_net``).
``dont_touch`` was cleared on these nine cells and on ``tie_1_net``, ``tie_2_net`` and ``tie_3_net``, and on nothing else.
``tie_1_net`` keeps the buffer and the delay cell, ``tie_3_net`` the XOR, and ``tie_2_net`` only its tie cell; ``tie_0_net`` and the flop are untouched.

Routing
-------

The route session held 23,725 nets (386,709 shapes and vias) as special wiring, put 5,601 keep-outs around the clock nets' wires, and routed the 21 touched nets in 5.1 s::

   Router markers: 0 on touched nets, 12164 between held wiring and keep-outs
   DRC check of the touched area (1223.655 1180.095 1326.045 1326.465 um): 0 markers
   ECO route clean: 21 nets on Metal4 and below, no DRC marker, no antenna violation, 5.1 s

The 12,164 router markers lie between held wiring and the keep-outs, which are there by design; none names a touched net, and the check after the keep-outs are removed is clean.
The splice left 528,857 lines of the patched DEF unchanged and replaced the 21 nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Wire
     - Layers
   * - ``u_ingress.s1_valid``
     - 5
     - 198.5 um
     - Metal2 to Metal4
   * - ``eco_near_taken``
     - 2
     - 178.3 um
     - Metal2 to Metal4
   * - ``u_ingress.s1_range[4]`` to ``[11]``
     - 4 or 5
     - 58.5 to 110.6 um
     - Metal2 to Metal4
   * - ``eco_near_range_10_11_n``, ``eco_near_range_high``
     - 2
     - 18.1 and 8.7 um
     - Metal2 to Metal4
   * - six other ``eco_near_*`` nets
     - 2
     - 3.5 to 22.0 um
     - Metal2 and Metal3
   * - ``tie_1_net``, ``tie_3_net``
     - 3
     - 11.8 and 5.6 um
     - Metal2 and Metal3
   * - ``tie_2_net``
     - 1
     - none
     - none

In all 1,171 um (Metal2 30, Metal3 610, Metal4 530 um), against a global route of 1,504 um with no antenna violation.

Frozen figures and masks
------------------------

.. list-table::
   :header-rows: 1

   * - Figure or item
     - Goal
     - Measured
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - at most 21
     - 21
   * - ports, pins, pin order, outline, placement, clock tree, base layers
     - kept
     - 0 changes each
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - kept
     - 0 changes each

``make eco-masks`` compared the 2.1 and 2.2 top GDS cell by cell and layer by layer, via cells included, and allowed Metal1 to Metal4 and Via1 to Via3::

   CHANGED 8/0 Metal1: 21 shapes or vias removed, 29 added, in snook_cp
   CHANGED 10/0 Metal2: 123 shapes or vias removed, 140 added, in snook_cp
   CHANGED 19/0 Via1: 21 shapes or vias removed, 29 added, in snook_cp
   CHANGED 29/0 Via2: 28 shapes or vias removed, 52 added, in snook_cp
   CHANGED 30/0 Metal3: 56 shapes or vias removed, 188 added, in snook_cp
   CHANGED 49/0 Via3: 2 shapes or vias removed, 50 added, in snook_cp
   CHANGED 50/0 Metal4: 3 shapes or vias removed, 80 added, in snook_cp
   gds: 7 layers changed, all of them allowed

The seven changed masks are Metal1 (the Via1 pads alone), Via1, Metal2, Via2, Metal3, Via3 and Metal4.
No other cell of the 275 in the GDS changed, the partition's GDS among them, and the top's LEF equals release 2.1's pin by pin (``lef: PASS 456 pins``).

Timing of the edit
------------------

``make eco-paths`` timed the edit in every mode at both corners on the ECO's parasitics with release 2.1's partition views, one session each:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow corner
     - Fast corner
   * - Worst setup through the edit (``s1_range[10]`` to ``u_s2_gate``'s enable), func and capture
     - +6.150 ns
     - +7.533 ns
   * - Worst hold through the edit (``s1_valid`` to ``s2_valid``'s D)
     - +1.019 ns
     - +0.396 ns
   * - Gating check at ``u_s2_gate``, setup (worst start ``partial_valid`` or ``partial_axis[0]``)
     - +5.113 ns
     - +7.179 ns
   * - Gating check at ``u_s2_gate``, hold (from ``s1_valid``)
     - +1.326 ns
     - +0.512 ns

Shift mode gives the same hold figures and more setup slack (+17.450 ns slow).
No hold fix was needed, so the cluster's delay cell stays a spare.

Equivalence and function
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off ``equiv``: ECO netlist against the patched RTL's synthesis, ``scan_en`` at 0
     - 220 of 220 outputs, 4,229 of 4,229 registers (next state, clock, reset) and 1,188 of 1,188 macro inputs proved equal, nothing left to random cycles
   * - Sign-off ``rtl``: ECO netlist against the patched RTL
     - Pass; 91 of 14,095 compare points rest on 20,000 random cycles (``u_ingress.direction`` bits and others), against 92 for release 2.1's ``snook_cp`` in the same run
   * - Sign-off ``bench`` and ``gatesim`` of ``snook_cp_eco``
     - 12 runs pass on the patched RTL, and on the patched synthesis and the ECO netlist from random and all-ones starts
   * - Sign-off ``coverage`` and ``mutants``
     - Lines 99.7%, branches 99.0%; 28 of 30 mutants caught (survivors 13 and 14, as in release 2.1), 20 of 20 in control logic
   * - Sign-off ``faults``
     - ``rule_2_1`` (release 2.1's ``ingress.v`` in the copy) fails the bench
   * - ``make reset-xcheck-eco`` and ``make shift-sim-eco`` on the ECO netlist
     - 5 of 5 and 7 of 7 passed

Record counts
-------------

The patched generator changed ``edges`` alone among the locked cases; every other expected output is byte-identical.

.. list-table::
   :header-rows: 1

   * - Case
     - 2.1 records
     - 2.2 records
   * - ``workload``
     - 554
     - 554
   * - ``collide``
     - 29
     - 29
   * - ``frame_edge``
     - 155
     - 155
   * - ``thresholds``
     - 198
     - 198
   * - ``conflicts``
     - 7
     - 7
   * - ``backpressure``
     - 740
     - 740
   * - ``edges``
     - 18
     - 16
   * - ``walks``
     - 121
     - 121
   * - ``config``
     - 69
     - 69
   * - ``reset_core``
     - 415
     - 415
   * - ``reset_ring``
     - 77
     - 77
   * - ``near_range`` (new)
     - 819 by the 2.1 model
     - 808

``near_range`` runs appended to the ``collide`` run (``+test=collide +then=near_range +far_figure``), because the sign-off command allows twelve bench runs and release 2.1 has twelve.
The stream far, near, near, near in it runs at 12.00 cycles per far detection (1,144 far detections in 13,716 cycles), and ``workload`` at 9.00.
With release 2.1's ``ingress.v`` put back into the copy, the ``edges`` and ``collide`` runs fail, which is the ``rule_2_1`` fault of ``snook_cp_eco``.

Before and after
----------------

Release 2.1's ``snook_cp`` and release 2.2's ``snook_cp_eco`` from the same clean run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup at the slow corner, func, shift, capture
     - +0.799, +3.522, +0.799 ns
     - +0.799, +3.522, +0.799 ns (0.2 ps less in func and capture)
   * - Hold at the fast corner, func, shift, capture
     - +0.071 ns in each
     - +0.071 ns in each
   * - Flat timing, setup and hold, every mode
     - +0.677 and +0.071 ns
     - +0.677 and +0.071 ns
   * - ``power_mw`` and own logic
     - 35.303 and 12.633 mW
     - 35.303 and 12.634 mW
   * - Sign-off static IR drop
     - 0.369%
     - 0.369%
   * - IR windows: worst top share, sum at 1.25 times, shift peak
     - 0.729% (sweep, VSS), 0.456%, 86.29 mW
     - 0.704% (sweep, VSS), 0.455%, 86.04 mW
   * - Shift stagger, steps fast and window slow
     - 1.052 to 1.068 ns, 9.803 ns
     - 1.052 to 1.068 ns, 9.802 ns
   * - DRC, LVS, antennas
     - 0 markers, clean, pass
     - 0 markers, clean, pass
   * - Standard-cell area and hold share
     - 470,855 um², 3.78%
     - 470,855 um², 3.78%
   * - Signal wire length
     - 1,706,393 um
     - 1,707,201 um
   * - Complete spare clusters and their coverage
     - 37, 197.2 um
     - 36 and one in use, 258.9 um (a figure only)

The IR windows of release 2.2 take the top's typical parasitics from OpenROAD's extraction of the ECO's DEF, where release 2.1's take the flow's own SPEF, and the window powers differ by 0.2% to 0.3%; the cause of the lower drop was not isolated further.

What failed on the way
----------------------

* The first route stopped on the tie net that the edit empties (``touched net spare_r0_c3_1_tie_2_net has no wiring``). A net with one pin needs no wiring, which the route and the splice now accept.
* The top's LEF from the ECO database differed from release 2.1's in the order of its pins alone, because a database read from a DEF lists the supply pins first. The comparison now takes the pins in any order.
* The first run of the routed-layout floorplan checks used the partition's list of checks; the top's list is now used.
* The first hand-off of release 2.2 stopped at its netlist check: the ECO's final netlist held 498 antenna cells, which the flow's final netlist leaves out. The ECO now leaves antenna, tap and end cells out of its netlist too, and its cell counts by kind equal release 2.1's. The layout was not touched, and the sign-off, which writes its own netlist from the DEF, was run again on the fixed commit.
* The first sign-off of ``snook_cp_eco`` in the working tree ran beside the partition's, before its report existed, so ``power``, ``ir``, ``drc``, ``lvs`` and ``levels`` could not run; a second run of those checks passed. The clean run signs off the partition first.

What was not run
----------------

* A timed gate-level simulation, dynamic IR drop, the density rules and the top's extra DRC rules.
* The chain trace of the floorplan check on the routed ECO DEF, which stops at the hold cells on the scan nets; the shift simulation runs the chains on the ECO netlist.
* A bench check of the core reset landing mid-traffic and of near words held in a stalled front end; a simulation probe showed both, and the bench does not check them. The word after the ring reset is a weak test, because the ring reset never reaches ingress.
* ``near_range`` gives no exposure weight, so it leaves the walks to the other cases.
