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

Rebuild of release 3.0
----------------------

Release 3.0 (commit e6eef08) has two final DEFs, one a level, since it was a base-layer revision without an ECO.
Their checksums come from the clean ``make signoff`` build of release 3.0 (the checkout of commit c1a00ae, whose layout inputs are those of e6eef08), and ``make release-3.0`` rebuilt both from commit e6eef08 in an empty ``build/releases`` at commit b3f7df3 of the main line, equal to them, in 2 minutes 33 seconds at 8 threads:

.. code-block:: text

   release: building release 3.0 at e6eef08 with 8 threads
   release: make voxel_bank.final
   release: make voxel_bank.abstract
   release: make snook_cp.final
   3.0/build/flow/voxel_bank/results/ihp-sg13g2/voxel_bank/base/6_final.def: OK
   3.0/build/flow/snook_cp/results/ihp-sg13g2/snook_cp/base/6_final.def: OK
   release: PASS release 3.0's final DEFs equal their recorded checksums

With the partition's checksum changed by one digit in a copy of the list, the same compare failed and exited non-zero:

.. code-block:: text

   3.0/build/flow/voxel_bank/results/ihp-sg13g2/voxel_bank/base/6_final.def: FAILED
   3.0/build/flow/snook_cp/results/ihp-sg13g2/snook_cp/base/6_final.def: OK
   release: FAIL release 3.0's final DEFs differ from their recorded checksums

.. list-table::
   :header-rows: 1

   * - Final DEF
     - Recorded SHA-256
     - Rebuilt
   * - Release 3.0 partition
     - ``21ba06b7...``
     - Equal
   * - Release 3.0 top
     - ``cc8ec509...``
     - Equal

The main line's release 3.0 design is no longer these DEFs.
Its lane and ingress SRAMs and its partitions now stand in generate blocks, so their instance names changed (``g_sram.u_sram``, ``g_bank.u_bank0``), and the netlists are those of release 3.0 line for line but for those names.
The layout tools take instances in an order that follows their names, so the main line's layouts of release 3.0's design differ from the released ones, and they are signed off again in every ``make signoff``.
``make equiv-release-3.0`` proves both levels of the main line at the default parameters equal to the RTL of commit e6eef08.

Release 3.0's 32 case files and expected outputs stay as released: ``make cases-check``, in CI, compares them with ``runs/release-3.0-cases.sha256``, which ``make cases-record`` writes from the release commit's tree, and fails on a changed, missing or unreadable file (seen on a line added to ``config.expect`` and on a removed ``edges.stim``).
