Release 2.0 runs
================

Commit 7964297 was cloned into an empty folder, with ``build/`` linked to an empty folder, and built with one command:

.. code-block:: sh

   make signoff THREADS=8

It synthesized and laid out both levels at 8 threads, signed off ``voxel_bank`` beside the top's layout and then ``snook_cp``, each with ``--record``, and ran the project's own checks.
It ended with exit 0 after 46 minutes:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS voxel_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS snook_cp: 30 passed; not applicable: frozen, rebuilt, faults, record
   7 passed, 0 failed        (own-checks)

``record`` is not applicable in a run that writes the figures; they are in ``runs/signoff.csv``.
The partition's final DEF is byte for byte that of the earlier clean runs of commits 8ec5c22 and c6513e8 below, whose flows it shares, so the router's result repeated at the fixed thread count.
The top's global routing left no edge over its adjusted capacity, and its detailed routing ended with 0 violations.

Sign-off excerpts
-----------------

.. code-block:: text

   voxel_bank  figures: power_mw=5.787 setup_slack_ns=0.739 hold_slack_ns=0.088 ir_drop_pct=0.037 utilisation_pct=51.4
   PASS  slack        57 of 57 items passed
   PASS  power        3 of 3 items passed
   PASS  mutants      3 of 3 items passed    (30 of 30 with the forwarding bench, control 18 of 20)
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 38 of 4576 compare points rest on 20000 random cycles (u_frame_sweep.score_bound[10], ...)

   snook_cp    figures: power_mw=36.075 own_power_mw=12.841 setup_slack_ns=0.894 hold_slack_ns=0.075 ir_drop_pct=0.257
   PASS  slack        66 of 66 items passed
   PASS  power        4 of 4 items passed
           note: each voxel_bank counts with the 5.787 mW of its own run
   PASS  mutants      4 of 4 items passed    (28 of 30, control 20 of 20)
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 91 of 14095 compare points rest on 20000 random cycles (u_ingress.direction[10], ...)
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

Own checks
----------

.. code-block:: text

   PASS utilization            50.6% (cells 115378 um2, SRAMs 602601 um2, core 1418694 um2)     (placed partition)
   PASS chain_balance_top      lengths 1059 1059 1059 1060, spread 0.1%
   PASS chain_balance_banks    lengths 276 277 277 277, spread 0.4%
   reset-xcheck: 5 passed, 0 failed
   shift-sim: 7 passed, 0 failed
   func     slow      0.726      0.000     0.144      0.000      0 PASS
   func     fast      3.204      0.000     0.066      0.000      0 PASS
   Window of all five groups   9.895 ns against 10.0 ns PASS
   sweep  VSS      50.15      9.53    0.330    0.572    0.328    0.032    0.450 PASS
   snook_cp      657     13       8975.8     449080.3   2.00 PASS
   voxel_bank    475     73       6156.3     126015.5   4.89 PASS

``runs/power-recovery.rst`` sets these beside release 1.1's.

Release runs
------------

The sign-off command's release bars were then run on both levels in the same checkout, on the same layouts, each into a folder of its own and side by side:

.. code-block:: sh

   make release-signoff THREADS=12

Both passed, with ``record`` holding every figure to the ones that ``make signoff`` had just recorded:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS voxel_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS snook_cp: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run took 23 minutes and the top's 29.
At a release the partition's mutant check counts the locked bench alone, which caught 29 of 30.

Hand-off
--------

``make handoff`` and ``make handoff-check`` ran in the same checkout after it was brought to commit 4314047, which adds these records and changes no layout input, so that the manifest names a commit without local changes (``make signoff --record`` rewrites ``runs/signoff.csv`` in the checkout).
No layout stage ran again:

.. code-block:: text

   handoff: manifest of 79 files written to .../build/handoff.partial/manifest.txt
   handoff: hand-off in .../build/handoff
   handoff: PASS 79 files in .../build/handoff match manifest.txt

The manifest's header reads ``release 2.0, commit 431404734802``.

CI
--

``.ci/run`` in a fresh clone with an empty ``HOME`` passed 7 of 7 steps in 11 minutes at commit 4314047, whose sources and Makefile are the release's.

Earlier clean runs
------------------

The same command ran twice before, in empty clones.

At commit 8ec5c22 it built layouts that passed every check of both levels but one: the top's goal on its own logic named the formula ``power_mw - macro_power_mw`` as the goal's figure, which sign-off reads as a figure's name, and the goal check failed with ``this run measured no figure power_mw - macro_power_mw``.
``make signoff`` stopped there, and ``make own-checks`` run by hand in that clone then passed 7 of 7.
Commit c6513e8 names the goal ``own_power_mw`` and gives the formula as its value, which ``signoff run --only power,goals`` on the same layouts computed as 12.471 mW.

At commit c6513e8 the same layouts gave SIGNOFF PASS on both levels and 7 of 7 own checks in 52 minutes (top 35.70 mW, own 12.47 mW, setup +0.754 ns, hold +0.050 ns), and both release runs passed on them (the partition in 17 minutes with 30 checks, the top in 24 with 31).
Its top's global routing still ended with 10 routing-cell edges over their adjusted capacity, so the density limit of commit 7964297 followed, and the release was built again from it.
