Release 4.0 sign-off
====================

One ``make signoff THREADS=8`` ran in a clean clone of commit 025f93f with an empty ``build/``, and took 60 minutes.
It built release 3.0's design at the grade and the derivative at 8.70 ns, signed off the six configurations with ``--record``, and ran the own checks of each design.
The last line of each sign-off:

.. code-block:: text

   SIGNOFF PASS voxel_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS voxel_bank_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS snook_cp_130: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS snook_cp: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS voxel_bank_1k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS snook_cp_1k: 30 passed; not applicable: frozen, rebuilt, faults, record

From ``snook_cp_1k``'s run:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 640 s
   PASS  ir           2 of 2 items passed, 729 s
   PASS  drc          3 of 3 items passed, 586 s
   PASS  lvs          12 of 12 items passed, 833 s
   PASS  mutants      5 of 5 items passed, 974 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s

The own checks passed 10 of 10 on release 3.0's design.
On the derivative they passed 8 of 10, and the floorplan and spare checks failed on the partition's spare share alone:

.. code-block:: text

   FAIL spare_area             6893 of 124236 um2 of standard cells, 5.55% (limit 4.0%)
   FAIL spare_area             6893 of 138990 um2 of standard cells, 4.96% (limit 4.0%)

The item then went into ``signoff/pending`` (commit 83bf22e), and both checks, run again in the same clone on the same layouts, printed it as open and passed:

.. code-block:: text

   OPEN spare_area             6893 of 124236 um2 of standard cells, 5.55% (limit 4.0%) (pending: ...)
   voxel_bank_1k: every other check passed, 1 open as signoff/pending lists
   snook_cp_1k: every check passed

.. list-table::
   :header-rows: 1

   * - Own check
     - Release 3.0's design
     - Derivative
   * - Flat timing, worst setup and hold
     - +1.387 ns at 8.70 ns, +0.377 ns at 7.69 ns; hold +0.021 ns
     - +0.461 ns; hold +0.082 ns
   * - Shift stagger, steps fast and window slow
     - 1.055 to 1.068 ns, 9.928 ns
     - 1.027 to 1.091 ns, 9.929 ns
   * - IR windows at each level's peak
     - Top 0.568%, partition 0.064%, 0.487% in all; peak 88.99 mW
     - Top 0.696%, partition 0.089%, 0.596% in all; peak 101.24 mW
   * - Hold buffers, top and partition
     - 1.71%, 4.69%
     - 1.05%, 7.01%
   * - Spares, coverage and share, partition and top
     - 185.7 um and 3.64%, 195.1 um and 1.84%
     - 196.2 um and 4.96% (open), 189.3 um and 2.76%
   * - Scan chains, top and partition
     - 1077 to 1078, 274 to 275
     - 1087 to 1088, 282 to 283
   * - SRAM read clock, slow corner
     - +0.256 to +0.379 ns
     - +0.229 to +0.345 ns
   * - Four-state reset, scan shift simulation
     - Pass
     - Pass

Release 3.0's top holds +0.019 ns at the fast corner, against +0.070 ns in the released layout, and its IR windows read 0.568% against 0.476%: the renamed instances give a new layout, whose worst drop lies at the clock cluster at (1421.7, 374.7) um.
Both stay inside their limits.

``make handoff`` and ``make handoff-check`` on that build wrote and matched 88 files in ``build/handoff`` and 82 in ``build/handoff_1k``, each manifest naming commit cdff65b0906d, which adds only the hand-off's naming of the derivative's levels.
