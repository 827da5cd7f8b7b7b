First run of the flat timing, IR window and hold buffer checks
=============================================================

The three checks that the sign-off command does not make were run on the newest final layouts of both levels: the top with its 2820.96 um die and the partition with its abstract.
You add them to the build with ``include scripts/signoff_checks.mk`` after the flow's include, and run ``make flat-timing``, ``make ir-windows`` and ``make hold-buffers``.
Each writes its table and session logs under ``build/checks2/`` and exits non-zero on a miss or on a missing input.
Every input is a make variable (``FINAL_TOP_NETLIST``, ``FLAT_TOP_SPEF_slow``, ``IR_TOP_DEF``, ``SHIFT_ACTIVITY``, ``HOLD_DB_snook_cp`` and so on), so you can point a check at other files without editing it.

The top's per-corner parasitics, which ``make snook_cp.views`` should write, were not there, because that target hands the extraction script ``EXTRACT_ODB`` while the script reads ``EXTRACT_DEF`` and ``EXTRACT_LEFS``.
For this run they were extracted from the top's final DEF with the same script and the partition's LEF, and passed in as ``FLAT_TOP_SPEF_slow`` and ``FLAT_TOP_SPEF_fast``.

Flat timing
-----------

The top's netlist is linked with the partition's final netlist under ``u_bank0`` to ``u_bank3``, each copy annotated with the partition's parasitics, and timed with the top's constraints of each mode, one session a mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - ``func``
     - slow
     - +0.731
     - 0
     - +0.177
     - 0
   * - ``func``
     - fast
     - +3.010
     - 0
     - +0.040
     - 0
   * - ``shift``
     - slow
     - -1.823
     - -121.452
     - -9.552
     - -1128.627
   * - ``shift``
     - fast
     - +1.698
     - 0
     - -4.198
     - -514.824
   * - ``capture``
     - slow
     - +0.731
     - 0
     - +0.177
     - 0
   * - ``capture``
     - fast
     - +3.010
     - 0
     - +0.040
     - 0

Every loaded net was annotated.
The 622 drivers without parasitics are unused SRAM outputs and input bits, whose nets have no load.

All 220 shift hold misses end at the partitions' input registers (``input_valid``, ``input_op``, ``input_address``, ``w_hit``, ``w_exposure``, ``threshold``):

.. code-block:: text

   u_bank3/input_valid$_DFF_PP0_/D (sg13g2_sdfrbpq_1)  ...  -9.552 (VIOLATED)

The shift constraints cut these paths for hold with ``-to`` on the partition's pins.
In the flat view those are hierarchical pins, which end no path, so the exception matches nothing.
Written with ``-through`` on the same pins, it holds in both views:

.. list-table::
   :header-rows: 1

   * - ``shift``, slow corner
     - ``-to`` (committed)
     - ``-through``
   * - Flat hold WNS
     - -9.552 ns
     - +0.177 ns
   * - Hold WNS with the partition's view
     - +0.18 ns
     - +0.18 ns

The shift setup misses (209 endpoints, all in ``u_control_ring``) start at ``ring_in`` and ``ring_in_frame``.
These ports keep their 16 ns budget in shift, and about 4.4 ns of logic follow them inside a 20 ns period, so the budget or the logic must change.
This path does not cross a partition, so sign-off will report it too.

IR drop by window
-----------------

A run of the top's workload on the RTL finds the steady window (27529.4 to 142186.7 ns) and the last whole sweep of ``u_bank0.frame_sweeping`` (182956.6 to 205254.8 ns).
The same bench then runs on the final netlists, once per window, and the toggle rate and duty of every net go to its pins.
The shift window reads the scan shift simulation's dump.
Power is taken at the typical corner, and the grid is analyzed with the partition fed over its TopMetal1 pins and the top fed only at its five north-edge points per rail.

The timer takes an SRAM's enables as independent, but each port ties its memory enable to its read or write enable, so the timer put the SRAMs at about a quarter of their access power.
The check now counts each SRAM at its Liberty access energy times the measured rate of enabled clock edges.

.. list-table::
   :header-rows: 1

   * - Steady window
     - Timer
     - By access rate
   * - Four SRAMs of ``u_bank0``
     - 2.13 mW
     - 8.50 mW
   * - One partition
     - 7.36 mW
     - 13.73 mW
   * - Whole block
     - 45.35 mW
     - 71.18 mW

Drops below are percent of 1.2 V, the top's and the partition's at 1.0 times the peak power of their level, and the sum at 1.25 times.

.. list-table::
   :header-rows: 1

   * - Window
     - Rail
     - Block (mW)
     - Partition (mW)
     - Top
     - Top at partition pins
     - Partition
     - Sum
   * - Steady
     - VDD
     - 71.18
     - 13.73
     - 1.565
     - 0.412
     - 0.024
     - 0.545
   * - Steady
     - VSS
     - 71.18
     - 13.73
     - 0.436
     - 0.436
     - 0.034
     - 0.587
   * - Sweep
     - VDD
     - 65.60
     - 12.01
     - 1.656
     - 0.380
     - 0.027
     - 0.509
   * - Sweep
     - VSS
     - 65.60
     - 12.01
     - 0.422
     - 0.400
     - 0.037
     - 0.547
   * - Shift (partial activity)
     - VDD
     - 9.21
     - 2.03
     - 1.521
     - 0.384
     - 0.067
     - 0.564
   * - Shift (partial activity)
     - VSS
     - 9.21
     - 2.03
     - 0.449
     - 0.385
     - 0.092
     - 0.596

The partition and the sum pass by a wide margin, but the top's VDD misses its 1.1% in every window:

.. code-block:: text

   VDD drop 18.78 mV (1.565%) at clkbuf_0__00395_ (1421.7170, 253.7120)
   VSS drop 5.23 mV (0.436%) at u_bank2 (712.8000, 555.6600)

Every pin below 1.19 V lies in the channel between ``u_bank2`` and ``u_bank3`` (391 cells besides fill, up to the band), with the clock roots, the scan heads and tails and their hold cells among them.
In that channel VSS has a 6 um TopMetal1 strap at x 1410.48 um under a VSS TopMetal2 strap, but VDD has only a 3 um TopMetal1 strip at x 1401.38 um with no VDD TopMetal2 above it, so it is fed from its ends in the band, about 0.9 mm away.
The channel's VDD needs its own TopMetal2 connection before the top can meet its share.

The feed points of the specification, section Power grid, were drawn for a 3114.72 um die.
On this die the bars lie at y 2812.96 um (VDD) and 2798.96 um (VSS), which the check reads from the layout, and the last VSS strap is at x 2732.40 um, so the given x of 2805.84 um fails the check:

.. code-block:: text

   FAIL no TopMetal2 strap of VSS crosses its bar at x 2805.84 um

The table used 2732.40 um for that point (``IR_FEED_X_VSS``).

Hold buffers
------------

Hold repair names its cells ``hold*``, and it also resizes buffers of other repairs into delay cells at global routing (76 in the partition).
The check counts the named cells and every delay cell that was not one after global placement, which comes before all repair, since the placement stage already repairs hold.

.. list-table::
   :header-rows: 1

   * - Level
     - Named cells
     - Other new delay cells
     - Hold area (um²)
     - Cell area (um²)
     - Share
   * - ``voxel_bank``
     - 233
     - 77
     - 3,574
     - 130,909
     - 2.73%
   * - ``snook_cp``
     - 1,069
     - 5
     - 14,604
     - 475,336
     - 3.07%

Both levels are well under the 10% limit.

Failures on bad inputs
----------------------

Each check was run once on a bad input and failed as it should:

* Flat timing with the partition's fast parasitics cut after 2,000 of 8,072 nets: ``FAIL flat timing of func at fast: hold, 24288 loaded nets unannotated``.
  Cut in the middle of a net, the same file stops the reading: ``FAIL parasitics of the top and of 4 partition copies: STA-1670``.
* IR drop without the shift dump: ``ir-windows: FAIL missing input .../snook_cp_shift.vcd``. With a dump that spans no time: ``FAIL activity on only 0.0% of the pins``.
* Hold buffers with the final layout given as the one before repair: ``FAIL 233 cells named like hold* were there before repair, first hold3104``.

Open items
----------

* The shift dump comes from the top's netlist after global placement, so only 72.0% of the final top's pins found their activity and the check fails on it.
  The shift row above is indicative only (``IR_LEAST_ACTIVITY_PCT=70``).
  The check passes its activity test once the scan shift simulation runs on the final netlists.
* The top's layout was rerouted during this run, so the layout after global placement that the top's hold check compared with comes from the next run of the same synthesized netlist.
  The instance names that it compares are those of synthesis and scan, which do not change between runs.
* The final netlists leave out the antenna diodes, which the parasitics still name, so their pin loads are missing from the flat timing (warning STA-1647).
* The drop at a partition's pins is read at the partition's supply terminal, one value a copy, and the largest of the four copies is added to the partition's own drop.
