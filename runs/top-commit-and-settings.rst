Top level: one load a commit across a core reset, and records converted with the settings that judged them
==========================================================================================================

Two faults of the top level's RTL, present in both designs, were mended, and both tops were laid out and signed off again with every configuration.
This record gives the causes, the tests, a third fault that a review of the mend found, the layout fault that the new netlist brought out, and the results.

Causes and mends
----------------

A core reset that ends while the commit offer is still up let the core load the committed set at its release, and the ring then saw, two ring edges late through its synchronizer, first the accept from before the reset and then the reset's gap in the core's loaded flag.
It took the gap for a core that had lost its set and offered the set again, so the core loaded it a third time and set ``geometry_pending`` again: frame 1 used frame 0's geometry, and every later frame the geometry of the frame before.
The ring now marks such a re-offer as a reload, and a core that already holds a set acknowledges a reload without loading it (commit f2b36a7).
A commit offer is always loaded.

The banks judge a voxel with the settings that they copy when they take it as a candidate, but the output merge converted the record later, from the core's live pitch and bases, behind a four-entry buffer for each bank.
Records that waited there when the core took a commit came out with the new set, some with one set's pitch and the other's bases.
The merge now counts settings loads, keeps the pitch and bases from before the last load, tags each record with the epoch of its candidate edge (three cycles before the record arrives, measured on both partitions' RTL) and converts it with that set.
The core takes a further offer only once no record of the previous epoch is left in the merge, so two epochs at most are in flight, and ``STATUS.commit_busy`` stays 1 meanwhile, without bound while ``pnt_tready`` is held at 0.

Tests
-----

Two cases were added to the top testbench for both designs, each behind an existing run, since each design has its twelve runs: ``commit_reset`` (a core reset 0 to 25 ``clk`` cycles after the ring edge that takes a commit, then frame 0 on N and frame 1 on M) and ``settings_sweep`` (a settings commit at six times across the window in which a column's points leave, in both directions, every record checked against the one set under which any record passes).
Both were run with the new bench on the RTL of commit f807888 (``signoff run --only bench``) and fail on both designs:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of f807888
     - Mended RTL
   * - ``config`` then ``settings_sweep``, ``snook_cp``
     - ``frame 6: unexpected record 000288a286e88ead ... after 43 of 256 expected records``
     - Passes
   * - ``reset_ring`` then ``near_ring`` and ``commit_reset``, ``snook_cp``
     - ``frame 27: unexpected record 0002030002000100 ... after 0 of 4 expected records`` (frame 1 with N's records)
     - Passes
   * - The same two, ``snook_cp_1k``
     - ``frame 15: unexpected record 000286e886e88dd0`` (the second set's bases with the first set's pitch) and the same ``frame 27`` record
     - Passes

The bench takes 13 s of simulation on ``snook_cp`` and 25 s on ``snook_cp_1k``, and coverage stays at 100% of lines and 99.4% of branches on both tops.

Review of the mend
------------------

A review of the mend, on a harness of the ring, the merge and the reset synchronizers in simulation, found that the reload mark was cleared by the ring reset while the core could still take the offer through its synchronizer.
A ring reset 8 to 22 ns after a stale re-offer then turned the reload into a commit, and a core that had already reloaded loaded the set a third time.
The mark now has no reset and changes only when an offer starts, as the committed set does (commit 4cc6904); the harness then showed two loads for every delay.
The project's bench has no case for this timing, which is listed as a weakness.
The same review ran 300 random settings commits with random ``pnt_tready`` against a check of every record's conversion on both grids with no mismatch (4,863 on the RTL of f807888), and confirmed the three-cycle latency on both partitions.

Layout: reset nets in the routed repair
---------------------------------------

The first layout of the derivative top with the mended RTL failed sign-off's slack at the slow corner: recovery -1.238 ns from the core reset synchronizer to the ingress buffer, and -2.378 ns on ``rst_n`` to ``u_core.g_bank.u_bank3/rst_n`` against its bound of one period.
The path from ``rst_n`` ran through 41 buffers, 19 at global routing.
A run of the route stage one step at a time showed that the routed capacitance repair made them: its buffering of nets ahead of reset pins against their neighbours' coupling, which no limit asks for, moved a buffer of the ``rst_n`` tree 1.3 mm, from the south channel to the band, and strung the net from the channel to the band, down to the die's south edge and back.
Setup and hold repair before it changed nothing there.

The tops now leave the nets from the reset ports and the synchronizers' bypass muxes through their buffers untouched in that repair alone (``RESET_BUFFER_CELLS``, ``flow/common/reset_nets.tcl``, commit 8592ccc), and global routing's buffering of them stands.
The same probe then kept the path at 19 buffers, and the repair still cleared the one capacitance violation.
The partitions don't set the cell list, and their final DEFs came out byte for byte those of release 4.0.

.. list-table::
   :header-rows: 1

   * - Derivative top
     - Routed repair as before
     - Reset nets kept
   * - Buffers from ``rst_n`` to ``u_bank3/rst_n``
     - 41
     - 19
   * - Setup slack, slow corner
     - -2.378 ns
     - +0.472 ns
   * - Stagger trims
     - steps 0.992 to 1.194 ns, window 9.990 ns
     - steps 1.008 to 1.191 ns, window 9.919 ns

Results
-------

``make signoff THREADS=8`` in a clean clone of commit 8592ccc took 73 minutes (run ``mend-signoff-8592ccc``).
It gave SIGNOFF PASS on all six configurations (28, 28, 29, 29, 28 and 30 checks), with ``lock`` not applicable to the first five, since the clone had no lock folder beside it until the derivative top's run; ``signoff lock`` in the clone then passed.
The own checks passed 10 of 10 on each design.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0's design, before
     - After
     - Derivative, before
     - After
   * - Top setup, slow corner
     - +1.240 and +0.230 ns
     - +1.261 and +0.251 ns
     - +0.459 ns
     - +0.472 ns
   * - Top hold, fast corner
     - +0.019 ns
     - +0.079 ns
     - +0.086 ns
     - +0.084 ns
   * - Flat setup and hold
     - +1.387 / +0.377 and +0.021 ns
     - +1.261 / +0.251 and +0.076 ns
     - +0.430 and +0.061 ns
     - +0.430 and +0.087 ns
   * - Top power and its own
     - 36.25 and 12.75 mW (40.94 and 14.37 at the grade)
     - 36.19 and 12.69 mW (40.88 and 14.30)
     - 41.87 and 13.46 mW
     - 42.04 and 13.63 mW
   * - Stagger steps and window
     - 1.055 to 1.068 ns, 9.928 ns
     - 1.044 to 1.072 ns, 9.925 ns
     - 1.032 to 1.078 ns, 9.972 ns
     - 1.008 to 1.191 ns, 9.919 ns
   * - IR drop in every window: top, partition, in all
     - 0.568%, 0.064%, 0.487%
     - 0.547%, 0.064%, 0.472%
     - 0.661%, 0.074%, 0.606%
     - 0.532%, 0.070%, 0.614%
   * - Hold cells, top
     - 1.71%
     - 1.38%
     - 2.31%
     - 1.30%
   * - Top spares
     - 195.1 um, 1.84%
     - 196.2 um, 1.83%
     - 190.9 um, 2.70%
     - 186.4 um, 2.65%
   * - Top cells at synthesis
     - 18,891
     - 18,950
     - 18,805
     - 18,764

The partitions' timing, power and drop are those of release 4.0.
Their mutant scores are not: with the same RTL and bench, sign-off now catches 28 of 30 in ``voxel_bank`` (30 before) and 27 of 30 in ``voxel_bank_1k`` (28), with control mutants 18 and 19 of 20; the cause was not looked into, and ``runs/mutant-survivors.rst`` still lists the survivors of release 4.0.
CI (``.ci/run`` in a fresh clone, empty HOME) passed 16 of 16 steps at commit f873d2e in 16 minutes, with coverage now among the sign-off checks of every level, and again at commit 0b22473.
On the same build ``make release-signoff THREADS=8`` gave SIGNOFF PASS on all six configurations at the release bars (30, 30, 31, 31, 30 and 31 checks) in 63 minutes, and ``make handoff`` and ``make handoff-check`` at 8 threads matched 88 and 82 files to manifests naming commit 0b22473600c0; the final DEFs and GDS files kept their checksums through both.

Not done
--------

The reload mark's ring-reset timing is checked only by the review's harness, not by the project's bench.
The count of hold cells behind the partitions' outputs was not taken by the earlier probe, which is not in the tree; a scratch count from the final DEFs, of cells named by hold repair on the nets from the partitions' outputs, gave 142 on release 3.0's top and 97 on the derivative's.
No dynamic IR, timed gate-level simulation or strict antenna deck was run on these layouts.
