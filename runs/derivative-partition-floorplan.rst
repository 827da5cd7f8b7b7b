Derivative partition floorplan
==============================

The first layouts of ``voxel_bank_1k`` were built at commit 77c61d5 plus the level's new folder ``flow/voxel_bank_1k``, with ``make VARIANT=1k THREADS=4 FLOW_THREADS=4``, from the first synthesis of the derivative (4,252 logic cells, 86,330 um² of cells).
The outline is derived in the specification's derivative section: 1732.80 x 1334.34 um (1.299:1), 24 strap pitches with a channel, 2,312,144 um².

SRAM arrangement
----------------

The plan put the four 1024-word SRAMs as two facing pairs side by side at the outer corner, sharing one pin channel across both pairs.
That layout was built to global route and compared with two rows of two, whose upper pair sits over one channel that opens to the east and whose lower pair faces the south band.

.. list-table::
   :header-rows: 1

   * - Global route
     - Facing pairs (plan)
     - Two rows (chosen)
   * - Wire, first settings
     - 1,138,545 um
     - 783,823 um
   * - Tracks over, first settings
     - 4,580
     - 2
   * - Wire, final settings
     - 668,930 um
     - 641,652 um
   * - Tracks over, final settings
     - 195
     - 0

With one channel for all four lanes every lane's logic crowds its one mouth, which the congestion report showed as the overflow.
Three causes of the rest of the overflow were read from the same report and fixed: the stock macro stage's halos closed lane 0's part of the channel to placement (``MACRO_PLACE_HALO`` is now 0, and the partition's own keep-outs stand), the router took the 4.27 um gap between the columns and the die's west margin as passages and overflowed them (Metal2 to Metal4 are now blocked there beside both rows), and the rail via stacks under the two TopMetal1 straps at the channel's mouth took its tracks (at most four cuts, as the top's grid has).

Worst ends at the first placement
---------------------------------

The ends of the detailed placement (``3_5_place_dp``, ideal clocks, the flow's estimate at 8.70 ns) were grouped by unit with ``scripts/worst_ends.py``.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack
     - Cause and action
   * - SRAM read data into the lanes' read registers (128 ends)
     - +0.315 ns
     - The 1024-word macro's 7.50 ns clock-to-data; the registers stand at the pins and the late read branch adds 0.25 ns after the tree
   * - ``scan_mode`` to the lanes' reset pins
     - +0.551 ns
     - The flow constraints leave ``scan_mode`` free; sign-off holds it by case analysis
   * - ``w_hit`` to ``score_hit_product``
     - +0.954 ns
     - The sweep's weight multiplier, as in release 3.0
   * - ``scan_en`` to the lanes
     - +1.066 ns
     - The enable's buffer tree
   * - ``candidate_exposures`` to ``score_bound``
     - +1.137 ns
     - The sweep's score compare

No end was negative, so nothing was changed for timing at this stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Other
   * - Clock tree
     - +0.431 ns
     - +0.150 ns
     -
   * - Global route
     - +0.400 ns
     - +0.150 ns
     - No overflow, tightest area at 77%
   * - Detailed route
     -
     -
     - 0 router violations, 0 antenna violations
   * - Sign-off ``slack``, ``electrical``, ``clocks``
     - +0.461 ns (SRAM reads)
     - +0.103 ns (lane 2 ``write_word`` to ``B_ADDR``)
     - All three pass

``make VARIANT=1k read-clock-check`` passed, with the read registers +0.246 to +0.327 ns late at the slow corner and +0.099 to +0.141 ns at the fast one, fixed at the pins and unbuffered, and the worst launched stage with 1.320 ns.
``make VARIANT=1k flow-check`` passed every item but ``spare_area``: the scan chains hold 282 to 283 registers (0.4% apart), and hold cells take 7.01% of the cell area.
The derivative's branch of the floorplan check was seen to fail on three altered DEFs: one SRAM flipped, the channel cut to 60.67 um and the north row lowered by one row.

Not met at this run: the spare clusters took 5.55% of the cell area (29 clusters, coverage 196.2 um) against 4%, because the outline leaves about 60% more free rows than release 3.0's for the same logic; the fix is recorded in the spare record.
