Snook-CP release 2.0
====================

Release 2.0 is commit 7964297 of this repository.
It is a new synthesis and layout of both levels whose only job is to take out the power of registers that are clocked while they hold, with release 1.1's function and every target of release 1.0.
The ports, formats, register map, rules where requests meet, outline, pins, channels, supply points and scan chains are those of release 1.1.

The change
----------

Every group of at least eight registers that load on a shared condition is clocked through a ``clock_gate`` whose enable is the condition for a new value on that edge and whose test enable is ``scan_en``.
In the partition these are the six stages of each read-modify-write lane, the update FIFO's head and the settings copies, and at the top the ingress buffer and line-of-sight stages, the ray to the engines, each engine's per-axis terms and the output merge's pick, scale and last-record registers.
The specification's section Clock gating lists every group with its registers, enable and enabled share, and synthesis infers no gate of its own.
The layouts use release 1.0's floorplan, power grid, scan insertion and flow settings, with one addition: a 50% density limit over the channel line's crossing of the band, which keeps the top's global routing free of overflow (``runs/gated-top-routing-overflow.rst``).
The stagger trims were chosen again on the routed top by the flow's own stage.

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
     - 36.07 mW
   * - Top's own logic, ``power_mw - macro_power_mw``
     - At most 15.7 mW
     - 19.64 mW
     - 12.84 mW

Registers fell from 4.56 to 2.02 mW in the partition and from 11.75 to 6.62 mW in the top's own logic, and the clock trees from 1.77 to 1.05 mW and from 5.09 to 3.54 mW.
``runs/power-recovery.rst`` gives the tables by class and by group, the IR windows before and after, the enabled shares and the timing figures.

Runs it rests on
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it gave
   * - ``make signoff THREADS=8`` in an empty clone of 7964297
     - SIGNOFF PASS on ``voxel_bank`` and ``snook_cp`` with ``--record``, every goal met, and 7 of 7 own checks passing (``runs/release-2.0.rst``)
   * - ``make release-signoff`` on the same layouts
     - SIGNOFF PASS under the sign-off command's release bars on both levels (``runs/release-2.0.rst``)
   * - ``make handoff`` and ``make handoff-check`` on the same layouts, at commit 4314047
     - 79 files, all matching the manifest, whose header names release 2.0 and the commit (``runs/release-2.0.rst``)
   * - ``make release-1.1`` at commit 6b4448a
     - Release 1.1 rebuilt from its commit, with all three final DEFs equal to their checksums (``runs/release-rebuild.rst``)
   * - ``make ci`` in a clean clone
     - 7 of 7 steps passed at commit 4314047, which holds the release's sources, in 11 minutes

What is open
------------

* Four mutants survive the mutant check, which passes its bars at both levels (``runs/mutant-survivors.rst``). The locked benches stay as released, so a survivor that a port can show gets a bench of its own: ``tb/voxel_bank_forward_tb.sv``, an extra bench of the partition, catches mutant 16, which the locked bench alone leaves, and the other four show only in latencies that the interface leaves free, in a reset that no port can see, or in shift. With the extra bench the partition catches 30 of 30, and at a release, where the locked bench alone binds, 29 of 30.
* The RTL-to-netlist check of each level is not a complete proof: 38 of 4,576 compare points in the partition and 91 of 14,095 in the top rest on 20,000 random cycles, which the check's bar allows.
* The worst static drop of the top at the peak rose from 0.464% to 0.572% (sweep window, VSS), against the top's share of 1.3%, because the functional windows fell further below the shift peak that each is scaled to.
* As in release 1.1, the stagger's margins are tens of picoseconds (steps of 1.065 to 1.070 ns against 1.0 ns at the fast corner, a window of 9.895 ns against 10 ns at the slow one), and the top's timing models leave out the path exceptions that name ``-through`` or ``-to`` points.

What was not run
----------------

* ``make release-1.0``, and the sign-off and hand-off of the rebuilt release 1.1 layouts.
* The stricter antenna deck that release 1.0 and 1.1 ran once on the top's GDS.
* As in earlier releases: the kit's density rules at either level and its extra DRC rules on the top, dynamic IR drop, and gate-level simulation with delays.
