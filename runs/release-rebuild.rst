Rebuild of release 1.1 from its commit
======================================

Release 1.1 must stay buildable from its own commit once its ECO has left the main line.
The router's result depends on its thread count, and the release 1.0 Makefile defaults to 4 threads while the recorded DEFs came from 8, so a plain ``make`` at the release commit would not reproduce them.
``make release-1.1`` (``scripts/releases.mk``) checks commit 6d46904 out into a worktree under ``build/releases/1.1``, runs that commit's own targets one after the other at 8 threads, and compares the final DEFs with ``runs/release-defs.sha256``:

.. code-block:: sh

   make release-1.1

It ran once at commit 6b4448a of the main line, in the checkout's ``build/``, beside the first gated partition's layout, and passed in about 11 minutes:

.. code-block:: text

   release: building release 1.1 at 6d46904 with 8 threads
   release: make voxel_bank.final
   release: make voxel_bank.abstract
   release: make snook_cp.final
   release: make eco-partition
   1.1/build/flow/voxel_bank/results/ihp-sg13g2/voxel_bank/base/6_final.def: OK
   1.1/build/flow/snook_cp/results/ihp-sg13g2/snook_cp/base/6_final.def: OK
   1.1/build/eco/two_hits/voxel_bank/6_final.def: OK
   release: PASS release 1.1's final DEFs equal their recorded checksums

.. list-table::
   :header-rows: 1

   * - Final DEF
     - Recorded SHA-256
     - Rebuilt
   * - Release 1.0 partition, which release 1.1 starts from
     - ``adf0b73c...``
     - Equal
   * - Release 1.0 top, which release 1.1 keeps
     - ``09058573...``
     - Equal
   * - Release 1.1 ECO partition
     - ``54c07a33...``
     - Equal

The compare was first seen to fail on a folder holding a DEF of one line and no other DEF, where it reported the two missing files and the wrong checksum and exited 1, and to pass on the DEFs of the release 1.1 ``make signoff`` run.

Not run here: ``make release-1.0``, which builds the same two release 1.0 DEFs through the same targets, the sign-off of the rebuilt layouts, and the release hand-offs.

Rebuild of release 2.0
----------------------

Release 2.0 (commit 7964297) was added to the same target with its two final DEFs, whose checksums come from the clean ``make signoff`` of the main line at commit 48161d6.
``make release-2.0`` ran once on the main line at commit 48161d6 plus this target, in an empty ``build/releases``, and passed in about 5 minutes (synthesis of both levels and both layouts at 8 threads):

.. code-block:: text

   release: building release 2.0 at 7964297 with 8 threads
   release: make voxel_bank.final
   release: make voxel_bank.abstract
   release: make snook_cp.final
   2.0/build/flow/voxel_bank/results/ihp-sg13g2/voxel_bank/base/6_final.def: OK
   2.0/build/flow/snook_cp/results/ihp-sg13g2/snook_cp/base/6_final.def: OK
   release: PASS release 2.0's final DEFs equal their recorded checksums

.. list-table::
   :header-rows: 1

   * - Final DEF
     - Recorded SHA-256
     - Rebuilt
   * - Release 2.0 partition
     - ``d2206612...``
     - Equal
   * - Release 2.0 top
     - ``9d607d68...``
     - Equal

Not run for release 2.0: the sign-off and hand-off of the rebuilt layouts, which are the layouts that the release 2.0 records were made on.

Rebuild of release 2.2
----------------------

Release 2.2 (commit 785aad1) left the main line when its near-range rule went into the sources, and ``make release-2.2`` now rebuilds it from its commit: both levels of release 2.1 and the ECO on the top (``eco-top``), at 8 threads.
Its three final DEFs are checked against ``runs/release-defs.sha256``, where the two base-layer DEFs carry release 2.1's checksums, because release 2.2 kept release 2.1's base layers.
``make release-2.2`` ran once from the main line at commit 2cb1a33, in an empty ``build/releases``, and passed in about 4 minutes:

.. code-block:: text

   release: building release 2.2 at 785aad1 with 8 threads
   release: make voxel_bank.final
   release: make voxel_bank.abstract
   release: make snook_cp.final
   release: make eco-top
   2.2/build/flow/voxel_bank/results/ihp-sg13g2/voxel_bank/base/6_final.def: OK
   2.2/build/flow/snook_cp/results/ihp-sg13g2/snook_cp/base/6_final.def: OK
   2.2/build/eco/near_range/snook_cp/6_final.def: OK
   release: PASS release 2.2's final DEFs equal their recorded checksums

The check was then run against a copy of the checksums with the partition's first eight digits changed, and failed on that DEF alone:

.. code-block:: text

   2.2/build/flow/voxel_bank/results/ihp-sg13g2/voxel_bank/base/6_final.def: FAILED
   release: FAIL release 2.2's final DEFs differ from their recorded checksums

.. list-table::
   :header-rows: 1

   * - Final DEF
     - Recorded SHA-256
     - Rebuilt
   * - Release 2.2 partition (release 2.1's)
     - ``53f4a12b...``
     - Equal
   * - Release 2.2 top base layers (release 2.1's)
     - ``a19ec3f2...``
     - Equal
   * - Release 2.2 ECO top
     - ``55dc7af2...``
     - Equal

Not run for release 2.2: the sign-off and hand-off of the rebuilt layouts, which are the layouts that the release 2.2 records were made on.
