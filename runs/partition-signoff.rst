Partition sign-off
==================

The partition was taken from the new floorplan to GDS by the flow, with its views written from the final layout, and the whole sign-off was run four times on eight threads.
Each run took about a quarter of an hour, most of it in the kit's DRC deck with its extra rules.

First run
---------

The first run failed on one pin alone, apart from the record, which held no figures yet, and the pending rows of a partition that had not been routed before, which were removed:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[0].u_lane.u_sram.u_macro/A_DOUT[13] 66.54 fF (at most 64)

The SRAM's read-data pins lie along its pin edge, several hundred micrometres from the channel's east mouth, and a read-data net can run most of that way along the channel before its first buffer.
The flow sized these nets on its wire estimate, but the extracted wire in the crowded channel came to about a quarter more, and sign-off scales it by another 12% at the slow corner.

The repairs were first given a margin of 20% of each capacitance limit.
The second run then failed on another pin of the same kind, whose 250 um of wire to a buffer at the mouth came to 61 fF:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_lane.u_sram.u_macro/A_DOUT[19] 64.85 fF (at most 64)

A margin on the estimate cannot see the extracted wire, so the flow now has a scripted stage after detailed routing.
It extracts the routed wires, buffers every pin over 85% of its limit and routes the changed nets again.
On this layout it added one buffer, placed by the SRAM pin, which brought that net from 64.85 fF to 4.3 fF.
The buffer now drives the long wire, and this read path became the worst setup path, at +0.611 ns against +0.736 ns before.
The worst pin at the slow corner is then another read-data pin at 54.6 fF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Third run
     - Fourth run
   * - Commit
     - 4420502
     - 8ead3e4
     - 89801d9
     - 1fd3ccf
   * - Setup slack, slow corner
     - +0.765 ns
     - +0.736 ns
     - +0.611 ns
     - +0.659 ns
   * - Hold slack, fast corner
     - +0.040 ns
     - +0.040 ns
     - +0.040 ns
     - +0.027 ns
   * - Worst capacitance pin, slow corner
     - 66.54 fF
     - 64.85 fF
     - 54.58 fF
     - 56.15 fF
   * - Global-route overflow
     - 0
     - 0
     - 0
     - 0
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Antenna faults
     - 0
     - 0
     - 0
     - 0
   * - Cell area
     - 131,698 um²
     - 131,295 um²
     - 131,303 um²
     - 133,384 um²
   * - Utilization
     - 51.8%
     - 51.7%
     - 51.7%
     - 51.9%
   * - Verdict
     - FAIL
     - FAIL (electrical)
     - PASS
     - PASS

The third run passed every check.
The scan stitching was then changed so that a chain ends only on a register that the reset clears, which moves every cell from the first placement on, so the partition was built again from its floorplan and signed off a fourth time.
That run also passed, and its figures are the ones recorded for sign-off's record check.
On that layout the stage after detailed routing resized two cells and added no buffer.

Setup at the slow corner is bound by the SRAM read paths, and hold at the fast corner by the 0.1 ns margin that the flow keeps.
The register clock arrivals lie 136 ps apart, and their mean is 0.818 ns at the slow corner, 0.521 ns at the typical and 0.351 ns at the fast one.
Hold buffers take 2,542 um² (1.9% of the cell area), against a limit of 10%.
Two builds from the same inputs gave the same final layout, so the flow repeats on eight threads.

What was not checked
--------------------

The partition was timed alone against its port budgets, not flat with the top, and the top has not been built on these views.
The kit's stricter antenna deck for nets across the partition's edge was not run, since it applies to the top's GDS.
The static drop was judged with the functional workload only, not with the shift and sweep activity at 1.25 times the larger power.
