First run of the flat timing, IR window and hold buffer checks
=============================================================

The three checks that the sign-off command does not make were run on the newest final layouts of both levels: the top with its 2820.96 um die and the partition with its abstract.
Both levels were rebuilt while the checks were written, and the figures below come from the plain make targets on the third top layout and its partition, unless a line says otherwise.
You add them to the build with ``include scripts/signoff_checks.mk`` after the flow's include, and run ``make flat-timing``, ``make ir-windows`` and ``make hold-buffers``.
Each writes its table and session logs under ``build/checks2/`` and exits non-zero on a miss or on a missing input.
Every input is a make variable (``FINAL_TOP_NETLIST``, ``FLAT_TOP_SPEF_slow``, ``IR_TOP_DEF``, ``SHIFT_ACTIVITY``, ``HOLD_DB_snook_cp`` and so on), so you can point a check at other files without editing it.

The flat timing check extracts the top's parasitics of each corner itself, with the flow's extraction script and the partition's LEF.
The views that ``make snook_cp.views`` writes hold none yet, because that target hands the script ``EXTRACT_ODB`` while the script reads ``EXTRACT_DEF`` and ``EXTRACT_LEFS``.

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
     - +0.659
     - 0
     - +0.195
     - 0
   * - ``func``
     - fast
     - +3.116
     - 0
     - +0.027
     - 0
   * - ``shift``
     - slow
     - -1.571
     - -121.601
     - -9.573
     - -1135.455
   * - ``shift``
     - fast
     - +1.648
     - 0
     - -4.221
     - -518.118
   * - ``capture``
     - slow
     - +0.659
     - 0
     - +0.195
     - 0
   * - ``capture``
     - fast
     - +3.116
     - 0
     - +0.027
     - 0

Every loaded net was annotated.
The 622 drivers without parasitics are unused SRAM outputs and input bits, whose nets have no load.

All 220 shift hold misses end at the partitions' input registers (``threshold``, ``input_address``, ``w_hit``, ``w_exposure``, ``input_op``, ``input_valid``, ``returned_credit``):

.. code-block:: text

   Hold worst -9.573 ns, total -1135.455 ns, at u_bank3/returned_credit$_DFF_PP0_/D

The shift constraints cut these paths for hold with ``-to`` on the partition's pins.
In the flat view those are hierarchical pins, which end no path, so the exception matches nothing.
Written with ``-through`` on the same pins, it holds in both views (second top layout):

.. list-table::
   :header-rows: 1

   * - ``shift``, slow corner
     - ``-to`` (committed)
     - ``-through``
   * - Flat hold WNS
     - -9.659 ns
     - +0.193 ns
   * - Hold WNS with the partition's view
     - +0.19 ns
     - +0.19 ns

The shift setup misses (162 endpoints, all in ``u_control_ring``) start at ``ring_in`` and ``ring_in_frame``.
These ports keep their 16 ns budget in shift, and about 4.2 ns of logic follow them inside a 20 ns period, so the budget or the logic must change.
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

   * - Steady window, first layout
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

Drops below are percent of 1.2 V.
The top's drop as run is at the window's own power, and the other drops are scaled to 1.0 times the peak power of their level, the sum to 1.25 times.
The shift dump came from older netlists, so only 75.4% of the top's pins and 88.8% of the partition's found their activity (see Open items), and the check fails on it.
The table comes from a second run that accepts 70% (``IR_LEAST_ACTIVITY_PCT=70``), with the VSS feed point below, so its shift row, and the block's peak of 108.99 mW that this row sets, are indicative only.

.. list-table::
   :header-rows: 1

   * - Window
     - Rail
     - Block (mW)
     - Partition (mW)
     - Top, as run
     - Top
     - Top at partition pins
     - Partition
     - Sum
   * - Steady
     - VDD
     - 71.88
     - 13.87
     - 1.358
     - 2.060
     - 0.630
     - 0.029
     - 0.824
   * - Steady
     - VSS
     - 71.88
     - 13.87
     - 0.441
     - 0.668
     - 0.668
     - 0.027
     - 0.869
   * - Sweep
     - VDD
     - 66.45
     - 12.16
     - 1.319
     - 2.163
     - 0.578
     - 0.033
     - 0.764
   * - Sweep
     - VSS
     - 66.45
     - 12.16
     - 0.386
     - 0.633
     - 0.614
     - 0.030
     - 0.805
   * - Shift
     - VDD
     - 108.99
     - 14.11
     - 2.262
     - 2.262
     - 0.663
     - 0.021
     - 0.855
   * - Shift
     - VSS
     - 108.99
     - 14.11
     - 0.673
     - 0.673
     - 0.660
     - 0.028
     - 0.861

The partition and the sum pass by a wide margin, but the top's VDD misses its 1.1% in every window, already at the steady window's own power:

.. code-block:: text

   VDD drop 16.30 mV (1.358%) at clkbuf_leaf_0_clk (1423.6500, 374.0520)
   VSS drop 5.29 mV (0.441%) at u_bank2 (712.8000, 555.6600)

Every pin below 1.19 V lies in the channel between ``u_bank2`` and ``u_bank3`` (267 cell pins besides fill), with the clock roots, the scan heads and tails and their hold cells among them.
In that channel VSS has a 6 um TopMetal1 strap at x 1410.48 um under a VSS TopMetal2 strap, but VDD has only a 3 um TopMetal1 strip at x 1401.38 um with no VDD TopMetal2 above it, so it is fed from its ends in the band, about 0.9 mm away.
The channel's VDD needs its own TopMetal2 connection before the top can meet its share.

The feed points of the specification, section Power grid, were drawn for a 3114.72 um die.
On this die the bars lie at y 2812.96 um (VDD) and 2798.96 um (VSS), which the check reads from the layout, and the last VSS strap is at x 2732.40 um, so the given x of 2805.84 um fails the check:

.. code-block:: text

   FAIL no TopMetal2 strap of VSS crosses its bar at x 2805.84 um

The table used 2732.40 um for that point (``IR_FEED_X_VSS``).

Hold buffers
------------

Hold repair names its cells ``hold*``, and it also resizes buffers of other repairs into delay cells at global routing, which makes most of the partition's other delay cells below.
Repair adds hold cells at every stage from the floorplan on (one or two at the top's floorplan), so the check compares with the synthesized layout.
It counts the named cells and every delay cell that was not one there, and leaves out the stagger trims, which the flow places on purpose.

.. list-table::
   :header-rows: 1

   * - Level
     - Named cells
     - Other new delay cells
     - Hold area (um²)
     - Cell area (um²)
     - Share
   * - ``voxel_bank``
     - 228
     - 107
     - 4,200
     - 132,981
     - 3.16%
   * - ``snook_cp``
     - 791
     - 17
     - 8,081
     - 465,929
     - 1.73%

Both levels are well under the 10% limit.

Failures on bad inputs
----------------------

Each check was run once on a bad input and failed as it should:

* Flat timing with the partition's fast parasitics cut after 2,000 of 8,072 nets: ``FAIL flat timing of func at fast: hold, 24288 loaded nets unannotated``.
  Cut in the middle of a net, the same file stops the reading: ``FAIL parasitics of the top and of 4 partition copies: STA-1670``.
  A slow-corner partition file from a newer partition run failed the same way: ``FAIL flat timing of func at slow: 3255 loaded nets unannotated``.
* IR drop without the shift dump: ``ir-windows: FAIL missing input .../snook_cp_shift.vcd``. With a dump that spans no time: ``FAIL activity on only 0.0% of the pins``.
* Hold buffers with the final layout given as the one before repair: ``FAIL 233 cells named like hold* were there before repair, first hold3104``.
  The same test caught the first choice of that layout, the one after global placement, which already held the floorplan's two hold cells.

Open items
----------

* The shift dump came from netlists older than the final ones (at first the top's after global placement), so too few pins found their activity and the check fails on it.
  It passes its activity test once the scan shift simulation runs on the final netlists of both levels.
* The final netlists leave out the antenna diodes, which the parasitics still name, so their pin loads are missing from the flat timing (warning STA-1647).
* The drop at a partition's pins is read at the partition's supply terminal, one value a copy, and the largest of the four copies is added to the partition's own drop.
