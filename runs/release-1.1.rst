Release 1.1 runs
================

Commit 6d46904 was cloned into an empty folder, with ``build/`` linked to an empty folder, and built with one command:

.. code-block:: sh

   make signoff THREADS=8

It synthesized and laid out both release 1.0 levels at 8 threads, held each final DEF to its recorded checksum, applied the release 1.1 patches and the ECO, and signed off ``voxel_bank`` beside ``voxel_bank_eco`` and then ``snook_cp`` beside ``snook_cp_eco``, each with ``--record`` and 4 threads.
It then ran the own checks of release 1.0 and of release 1.1.
It ended with exit 0 after 83 minutes:

.. code-block:: text

   release-defs: PASS .../voxel_bank/base/6_final.def equals release 1.0's voxel_bank final DEF (adf0b73c...)
   release-defs: PASS .../snook_cp/base/6_final.def equals release 1.0's snook_cp final DEF (09058573...)
   eco: the partition's LEF equals release 1.0's
   SIGNOFF PASS voxel_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS voxel_bank_eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS snook_cp: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS snook_cp_eco: 32 passed; not applicable: rebuilt, record
   7 passed, 0 failed        (own-checks)
   8 passed, 0 failed        (own-checks-eco)

``record`` is not applicable in a run that writes the figures; they are in ``runs/signoff.csv``.

Release runs
------------

The sign-off command's release bars were then run on both ECO configurations in the same checkout, on the same layouts, each into a folder of its own and side by side:

.. code-block:: sh

   signoff run signoff/voxel_bank_eco.toml --release -j 6 --out build/signoff_release/voxel_bank_eco
   signoff run signoff/snook_cp_eco.toml --release -j 8 --out build/signoff_release/snook_cp_eco

Both passed, with ``record`` holding every figure to the ones that ``make signoff`` had just recorded, ``faults`` catching the 1.0 rule in both benches, and the top's ``levels`` taking the ECO partition's run:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 58 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS voxel_bank_eco: 32 passed; not applicable: rebuilt, levels
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 43 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS snook_cp_eco: 33 passed; not applicable: rebuilt

The partition's run took 22 minutes and the top's 31, most of it in DRC and LVS, beside the own checks and the hand-offs.
The top's DRC notes that the kit's extra rules are left out of a design of over 10,000 cells, and neither level's DRC checks density.

Hand-off
--------

The checkout was then brought to commit 22d73c5, which fixes the ECO's thread count at the 8 that ``make signoff`` had given it, lists the tools behind the ECO, and adds the documents and the records of this run.
Both hand-offs were built in it and checked against their manifests, and no layout stage or ECO step ran again, since none of their inputs had changed:

.. code-block:: sh

   make handoff THREADS=4 && make handoff-check
   make handoff HANDOFF_RELEASE=1.0 THREADS=4 && make handoff-check HANDOFF_RELEASE=1.0

.. code-block:: text

   handoff: manifest of 79 files written to .../build/handoff-1.1.partial/manifest.txt
   handoff: hand-off in .../build/handoff-1.1
   handoff: PASS 79 files in .../build/handoff-1.1 match manifest.txt
   handoff: PASS 79 files in .../build/handoff match manifest.txt

The release 1.1 manifest's header reads ``release 1.1, commit 22d73c567bc2``, and the release 1.0 one ``release 1.0, commit 22d73c567bc2``.
The release 1.1 hand-off's partition GDS is the ECO's (SHA-256 b8f32cf4...), against release 1.0's 05c46b29..., and its partition LEF equals release 1.0's.

Sign-off figures of both releases
---------------------------------

Release 1.0's levels gave the same figures as in its own release run (``runs/closure-signoff.rst``), and ``runs/eco-two-hits.rst`` sets both releases side by side.
In short, for release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``voxel_bank_eco``
     - ``snook_cp_eco``
   * - Setup slack, slow corner (func, capture / shift)
     - +0.630 / +5.152 ns
     - +0.677 / +1.585 ns
   * - Hold slack, fast corner, every mode
     - +0.082 ns
     - +0.052 ns
   * - Static drop, sign-off workload
     - 0.035% (limit 0.16%)
     - 0.247% (limit 0.83%)
   * - Power of the sign-off workload, typical corner
     - 9.23 mW
     - 56.64 mW (partitions by their own run)
   * - DRC, LVS, antennas
     - 0 markers, clean, 0
     - 0 markers, clean, 0
   * - Frozen, against release 1.0
     - 0 cells added, removed, resized or moved, 2 nets rerouted
     - 0 changes of ports, netlist and clock tree
   * - Mutants (control)
     - 30 of 30 (19 of 20)
     - 28 of 30 (20 of 20)
   * - Throughput
     -
     - 9.00 cycles per detection

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - Top DEF against the released checksum
     -
     - equal (``eco-top-frozen``)
   * - Floorplan and scan targets
     - pass on both placed DEFs
     - pass on both placed DEFs, and 16 floorplan targets on the ECO partition's final DEF (51.8% utilization, 1.300:1)
   * - Four-state reset check
     - 5 of 5
     - 5 of 5 on the patched RTL and the ECO netlists
   * - Scan shift simulation
     - 7 of 7
     - 7 of 7 on the ECO netlists, every chain at both corners
   * - Flat timing, setup slow / hold fast
     - +0.629 / +0.052 ns, every mode
     - +0.629 / +0.052 ns, every mode
   * - Shift stagger
     - steps 1.057 to 1.090 ns fast, window 9.905 ns slow
     - the same
   * - IR drop by window at the peak, top / partition / sum at 1.25 times
     - 0.464% / 0.030% / 0.436%
     - the same, table for table
   * - Hold cells' share, top / partition
     - 2.48% / 3.39%
     - 2.48% / 3.39%

The IR windows of release 1.1 give release 1.0's figures to the last digit.
The functional and sweep windows' activity files are identical, byte for byte: the workload's stimulus is unchanged and every voxel that it emits has at least two hits, so the partitions switch alike under both rules.
The shift window's activity differs, since the shift simulation runs the ECO netlists, but not enough to move a figure in the third decimal.

CI
--

``.ci/run`` in a fresh clone of commit 22d73c5, with an empty ``HOME`` and the environment cleared, ran ``make ci``: 10 of 10 steps passed in 12.7 minutes, the ECO patches' application and both ECO configurations' lock, design and bench checks among them.
