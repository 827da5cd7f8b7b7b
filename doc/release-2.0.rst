Snook-CP release 2.0
====================

Release 2.0 is commit c6513e8 of this repository.
It is a new synthesis and layout of both levels whose only job is to take out the power of registers that are clocked while they hold, with release 1.1's function and every target of release 1.0.
The ports, formats, register map, rules where requests meet, outline, pins, channels, supply points and scan chains are those of release 1.1.

The change
----------

Every group of at least eight registers that load on a shared condition is clocked through a ``clock_gate`` whose enable is the condition for a new value on that edge and whose test enable is ``scan_en``.
In the partition these are the six stages of each read-modify-write lane, the update FIFO's head and the settings copies, and at the top the ingress buffer and line-of-sight stages, the ray to the engines, each engine's per-axis terms and the output merge's pick, scale and last-record registers.
The specification's section Clock gating lists every group with its registers, enable and enabled share, and synthesis infers no gate of its own.
The layouts use release 1.0's floorplan, power grid, scan insertion and flow settings, and the stagger trims were chosen again on the routed top by the flow's own stage.

Before the gating commits, the two-hit rule of release 1.1 was folded into the main line's RTL, model, case generator, cases and benches, the ECO's own files left the main line, and ``make release-1.1`` was added to rebuild release 1.1 from its commit.

Power at the sign-off workload
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.1
     - Release 2.0
   * - Partition ``power_mw``
     - At most 7.38 mW
     - 9.23 mW
     - 5.79 mW
   * - Top ``power_mw``, with four partitions
     - At most 45.3 mW
     - 56.64 mW
     - 35.70 mW
   * - Top's own logic, ``power_mw - macro_power_mw``
     - At most 15.7 mW
     - 19.64 mW
     - 12.47 mW

Registers fell from 4.56 to 2.02 mW in the partition and from 11.75 to 6.58 mW in the top's own logic, and the clock trees from 1.77 to 1.05 mW and from 5.09 to 3.23 mW.
``runs/power-recovery.rst`` gives the tables by class and by group, the IR windows before and after, the enabled shares and the timing figures.

Runs it rests on
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it gave
   * - ``make signoff THREADS=8`` in an empty clone of c6513e8
     - SIGNOFF PASS on ``voxel_bank`` and ``snook_cp`` with ``--record``, every goal met, and 7 of 7 own checks passing (``runs/release-2.0.rst``)
   * - ``signoff run --release`` on both levels, on the same layouts
     - SIGNOFF PASS on ``voxel_bank`` (30 checks) and ``snook_cp`` (31 checks, ``levels`` and ``record`` among them) (``runs/release-2.0.rst``)
   * - ``make handoff`` and ``make handoff-check`` on the same layouts, at commit 149e167
     - 79 files, all matching the manifest, whose header names release 2.0 and the commit (``runs/release-2.0.rst``)
   * - ``make release-1.1`` at commit 6b4448a
     - Release 1.1 rebuilt from its commit, with all three final DEFs equal to their checksums (``runs/release-rebuild.rst``)
   * - ``make ci`` in a clean clone
     - 7 of 7 steps passed at commit 8ec5c22, which holds the gated RTL, and at commit 757269c

What is open
------------

* The top's global routing ends with 10 routing-cell edges over their adjusted capacity by 11 tracks, all with free tracks, in one column east of the channel line at the die's centre, where release 1.1 ended with none. Detailed routing finished with 0 violations. Three attempts are recorded in ``runs/gated-top-routing-overflow.rst``, and none cleared it within the rule for gate enables.
* Five mutants survived the release run's mutant check, which passes its bars at both levels (``runs/mutant-survivors.rst``). The locked benches stay as released, so a survivor that a port can show gets a bench of its own: ``tb/voxel_bank_forward_tb.sv``, added after the release commit as an extra bench, catches mutant 16, and the other four show only in latencies that the interface leaves free, in a reset that no port can see, or in shift.
* The RTL-to-netlist check of each level is not a complete proof: 38 of 4,576 compare points in the partition and 91 of 14,095 in the top rest on 20,000 random cycles, which the check's bar allows.
* Flat hold at the fast corner is +0.037 ns, at the pass-through bus's west stage, against +0.052 ns in release 1.1.
* As in release 1.1, the stagger's margins are tens of picoseconds (steps of 1.061 to 1.082 ns against 1.0 ns at the fast corner, a window of 9.915 ns against 10 ns at the slow one), and the top's timing models leave out the path exceptions that name ``-through`` or ``-to`` points.

What was not run
----------------

* ``make release-1.0``, and the sign-off and hand-off of the rebuilt release 1.1 layouts.
* A full sign-off run with the forwarding bench in the configuration; its mutant check alone was run, and the release's own bench is what binds there.
* The stricter antenna deck that release 1.0 and 1.1 ran once on the top's GDS.
* As in earlier releases: the kit's density rules at either level and its extra DRC rules on the top, dynamic IR drop, and gate-level simulation with delays.
