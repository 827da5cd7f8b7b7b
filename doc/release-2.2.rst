Snook-CP release 2.2
====================

Release 2.2 is commit 785aad1 of this repository; later commits change only records and documents.
It drops every detection whose range bin is below 16 (``range[11:4]`` all zero), which are the transmitter's own leakage through the pod's window, and makes no update for it.
The change is a metal-only ECO on the top's routed release 2.1 database, built from nine cells of one spare cluster, and the partition is release 2.1's.

The change
----------

The rule is decided at the entry to the ingress's second stage: the slot's valid into that stage becomes ``s1_valid & (s1_range[11:4] != 0)``, and the same term replaces ``s1_valid`` in the enable of the stage's clock gate ``u_s2_gate``.
Markers never issue, so they are never tested, and every other rule is unchanged.
A dropped detection still takes the three issue cycles of the front end, so the rate of 9 cycles per detection applies to streams whose detections make 33 updates, and the stream of one far and three near detections runs at 12.00 cycles per far detection.
The interface description and the specification give the rule, and the specification's section Near-range ECO describes the edit.

Release 2.1's sources stay on the main line as released.
The RTL, model, case generator, cases and top bench of release 2.2 are patches under ``eco/near_range``, which ``make eco-src`` applies to a copy.
The new case ``near_range`` runs appended to the ``collide`` run, and ``edges`` loses the two records that its seven near detections made.

The ECO computes its edit from the patched RTL's synthesis: in release 2.1's netlist one AND gate feeds both the second stage's valid and the gate's enable, so one of its pins moves from ``s1_valid`` to a term that the cluster ``spare_r0_c3_1`` builds with joined inputs (two NOR2, two NAND2, the AOI, the MUX, the OAI and two inverters).
It routes only the 21 touched nets, on Metal2 to Metal4, with every other net held.
No cell is added, removed, resized or moved.

Masks
-----

A layer-by-layer comparison of the 2.1 and 2.2 top GDS (``make eco-masks``) finds seven changed masks: Metal1 (in the Via1 pads alone), Via1, Metal2, Via2, Metal3, Via3 and Metal4.
Via4 and every layer above it, the base layers, the partition's GDS and every cell's own layout are unchanged, and the top's LEF equals release 2.1's.

Runs
----

One ``make signoff THREADS=8`` in an empty clean checkout of commit 785aad1 took 51 minutes.
It rebuilt both 2.1 levels (their final DEFs equal to the recorded checksums), ran the ECO, and gave SIGNOFF PASS on ``voxel_bank``, ``snook_cp`` and ``snook_cp_eco`` with every goal met, and every own check passed on both layouts (8 of 8 and 12 of 12).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 2.1
     - Release 2.2
   * - Cells added, removed, resized, moved
     - 0
     - -
     - 0, 0, 0, 0
   * - Nets rerouted
     - At most 21
     - -
     - 21
   * - Top ``power_mw`` and own logic
     - At most 45.3 and 15.7 mW
     - 35.303 and 12.633 mW
     - 35.303 and 12.634 mW
   * - Setup, slow corner (top, flat)
     - No negative slack
     - +0.799, +0.677 ns
     - +0.799, +0.677 ns
   * - Hold, fast corner (top, flat)
     - No negative slack
     - +0.071, +0.071 ns
     - +0.071, +0.071 ns
   * - The edit's worst setup and hold, gating check at ``u_s2_gate``
     - No negative slack
     - -
     - +6.150 and +0.396 ns, +5.113 and +0.512 ns
   * - Static IR drop in every window, top at the peak
     - At most 1.3%
     - 0.729%
     - 0.704%
   * - Shift stagger
     - Steps at least 1.0 ns fast, window at most 10 ns slow
     - 1.052 to 1.068 ns, 9.803 ns
     - 1.052 to 1.068 ns, 9.802 ns
   * - Throughput, ``workload``
     - At most 9 cycles per detection
     - 9.00
     - 9.00
   * - DRC, LVS, antennas
     - None
     - 0, clean, pass
     - 0, clean, pass

The partition's figures are release 2.1's (setup +0.679 ns, hold +0.090 ns, 5.646 mW).
``runs/eco-near-range.rst`` holds the edit by cell, pin and net, the spares and their distances, the nets and their layers, the frozen figures, the masks, equivalence, the edit's paths, the record counts of every case and what failed on the way.
On that build, ``make release-signoff`` ran ``signoff run --release`` on all three configurations in 26 minutes and gave SIGNOFF PASS on each: ``voxel_bank`` 30 checks passed, ``snook_cp`` 31 and ``snook_cp_eco`` 33, with ``record`` matching the figures in ``runs/signoff.csv``; ``rebuilt`` did not apply to any, ``frozen`` and ``faults`` not to the 2.1 levels, and ``levels`` not to the partition.
``make handoff`` then wrote the 82 files of release 2.2's hand-off, and ``make handoff-check`` matched them to the manifest, which names commit 785aad18b58f.
A second clean checkout of commit 785aad1 gave the same final DEFs, sign-off figures and own-check results; no copy of the lock stood beside it, so its ``lock`` check did not apply there.
``runs/runs.csv`` lists these runs, and CI (``make ci``) passed its 8 steps in 7 minutes in a fresh clone with an empty home folder.

What is open
------------

* Mutants 13 and 14 of the top survive as in release 2.1, and 90 and 105 of the partition; ``runs/mutant-survivors.rst`` gives the reasons.
* The ``rtl`` check leaves 91 of 14,095 compare points to random cycles; ``equiv`` against the patched synthesis is a full proof.
* The cluster that the ECO used is no longer complete, so the top's complete clusters reach every logic cell within 258.9 um, not 200 um; the target binds the next base-layer revision.
* The higher repair and hold-buffer counts of the 2.1 top are explained in ``runs/top-repair-2.1.rst``, with the change that they call for at the next base-layer revision.

What was not run
----------------

Dynamic IR drop, a timed gate-level simulation, the density rules and the top's extra DRC rules, the stricter antenna deck, the chain trace on the routed ECO DEF (the shift simulation runs the chains instead), and a rebuild of release 2.2 from its commit in a second clone.
