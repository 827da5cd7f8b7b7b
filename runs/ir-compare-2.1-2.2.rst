Static drop of releases 2.1 and 2.2 on one parasitic source
============================================================

Release 2.2's record gave the top's worst window drop as 0.704% against release 2.1's 0.729%, with the cause not isolated.
The two figures came from different parasitics: release 2.1's IR windows read the flow's own typical SPEF of the top, and the ECO's read OpenROAD's typical extraction of its DEF, because the ECO database has no flow SPEF.

``make ir-compare-2.2`` runs both releases' IR windows in the release 2.2 worktree (``make release-2.2``), each on OpenROAD's typical extraction of its own top DEF with the same script and rules, with the target committed beside this record.
The release 2.1 top was extracted for the comparison, and release 2.2's windows ran unchanged through its own ``ir-windows-eco``.

.. list-table::
   :header-rows: 1

   * - Window and rail
     - Release 2.1, flow SPEF (release 2.1's record)
     - Release 2.1, OpenROAD typical extraction
     - Release 2.2, OpenROAD typical extraction
   * - Worst at the top, at the peak (sweep, VSS)
     - 0.729%
     - 0.704%
     - 0.704%
   * - Functional window, VSS
     - Not compared
     - 0.650%
     - 0.650%
   * - Shift window, VDD
     - Not compared
     - 0.445%
     - 0.445%
   * - Chip power in the shift window (the peak)
     - Not compared
     - 86.03 mW
     - 86.04 mW

On one parasitic source the two releases give the same drop in every window and rail to the third decimal, and the shift window's power differs by 0.01 mW, which the nine ECO cells account for.
The 0.025 point between the two records is therefore the difference between the two extractions, and the ECO did not change the drop.
From release 3.0 every IR comparison between releases uses one parasitic source.

The summary lines of both runs (``build/releases/2.2/build/ir_compare``):

.. code-block:: text

   ir-compare: release 2.1
   sweep  VSS      49.30      9.40    0.403    0.704    0.328    0.036    0.455 PASS
   shift  VDD      86.03     12.43    0.445    0.445    0.310    0.024    0.417 PASS
   ir-compare: release 2.2
   sweep  VSS      49.30      9.40    0.403    0.704    0.328    0.036    0.455 PASS
   shift  VDD      86.04     12.43    0.445    0.445    0.310    0.024    0.417 PASS

Not run: the same comparison on the flow's SPEF, which the ECO layout does not have.
