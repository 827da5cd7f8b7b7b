Own checks on the routed levels
===============================

``make own-checks`` ran every check of the project's own on the routed top of commit d44f803 and the partition that it merges, after the constraint changes of commit 3dad186 (the shift hold exception passes through the partitions' pins in flat timing, and the ring inputs are cut in shift).
The IR check was run again with the feed points of the top's sign-off configuration (commit 415351b), and the floorplan check with the north partitions held to the row grid (commit d8f609e).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets (``flow-own-checks``)
     - Pass at both levels once the north partitions are held to the top row, which lies 1.08 um under the core's edge
   * - Four-state reset check (``reset-xcheck``)
     - Pass, 5 of 5 runs: RTL and netlists of both levels, every control output known after reset
   * - Scan shift simulation (``shift-sim``)
     - Pass, 7 of 7 runs: all 20 top chains and the partition's 4 flush, load, capture and unload with no wrong bit at both corners, with the functional inputs toggling
   * - Flat timing (``flat-timing``)
     - Pass in every mode and corner
   * - Hold buffers (``hold-buffers``)
     - Pass: 1.00% of cell area at the top, 3.16% in the partition (limit 10%)
   * - IR drop by window (``ir-windows``)
     - Fail on VDD at the top in every window

The three runs that break the ``scan_en`` rule of the interface description failed as they should:

.. code-block:: text

   shift: early_fall failed as expected, load misses in chains 8 9 10 11 12 13 14 15 16 17 18 19
   shift: ring_high failed as expected, load misses in chains 0
   shift: early_rise failed as expected, unload misses in chains 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19

Flat timing
-----------

.. code-block:: text

   mode     corner setup_wns  setup_tns  hold_wns   hold_tns
   func     slow      0.659      0.000     0.202      0.000
   func     fast      3.008      0.000     0.027      0.000
   shift    slow      1.801      0.000     0.201      0.000
   shift    fast      2.935      0.000     0.027      0.000
   capture  slow      0.659      0.000     0.202      0.000
   capture  fast      3.008      0.000     0.027      0.000

Before the constraint changes, shift failed with -1.571 ns of setup on the ring inputs and -9.573 ns of hold into the partitions' inputs, where the hold exception matched nothing (see the first run of these checks).
The worst paths now lie inside the partitions: an SRAM read into its register for setup and an SRAM write address for hold.

IR drop
-------

.. code-block:: text

   window rail   chip_mw   bank_mw  top_raw  top_pct  at_bank bank_pct  sum_pct verdict
   func   VDD      71.62     13.87    1.187    1.451    0.474    0.028    0.628 FAIL
   func   VSS      71.62     13.87    0.386    0.472    0.472    0.026    0.623 PASS
   sweep  VDD      66.23     12.16    1.150    1.520    0.434    0.032    0.582 FAIL
   sweep  VSS      66.23     12.16    0.330    0.437    0.437    0.030    0.583 PASS
   shift  VDD      87.56     13.08    1.670    1.670    0.460    0.023    0.604 FAIL
   shift  VSS      87.56     13.08    0.452    0.452    0.432    0.031    0.579 PASS

Shift is the peak, at 87.6 mW for the block.
The partition's own drop is about 0.03%, and the top's drop at the partitions' pins about 0.47%, so the path through the partitions stays near 0.6% at 1.25 times the peak.
The top's worst VDD point lies in the south channel, by the stagger lines, at 1.670% of the supply at the peak power, which is 2.09% at 1.25 times and over both the top's 1.1% share and the 2% limit.
The cause is the one the top's sign-off run found: the channels carry a VSS strap on their centre line and no VDD strap, so the channel's VDD rails are fed through a 3 um TopMetal1 strap, 1,050 um long, from the band.
A VDD strap of its own in each channel, under a TopMetal2 strap, is the fix; one drawn by hand stopped the grid tool's repair of the rows and was not taken further.

The sweep window draws less power than the functional stream, since the sweep's single read-modify-write per bank per cycle matches the stream's bank activity and ingress and the engines are idle.

What was not checked
--------------------

The shift simulation gives the registers and the stagger lines their Liberty delays and every other cell and wire none, so it proves the scheme's logic and not its margins, which the shift-mode timing covers.
The IR check takes SRAM power from Liberty access energy and the measured enabled clock edges, and glitch power is left out.
