Integration notes
=================

Snook-CP is delivered as one hardened block, ``snook_cp``, with four copies of the ``voxel_bank`` partition inside.
You place it as a square macro in the chip's floorplan, feed both rails from the chip grid at five points each on its north edge, and connect its ports on the west, east and south edges.
The behaviour at the ports is in the Snook-CP interface description, and the hand-off files are listed in the Snook-CP hand-off guide.

Release 2.0 keeps release 1.0's outline, pins, supply points, scan chains and test sequence, and release 1.1's function, in which the point records' ``hits`` field is at least 2.
It gates the clocks of registers that load on a condition, so its power at the sign-off workload is lower, and both levels are laid out again.
Take release 2.0's GDS, LEF, netlists, parasitics and timing views as a set, and do not mix them with those of an earlier release.

Outline and pins
----------------

The block is 2820.48 x 2820.48 um.
Its origin is the lower-left corner, and every coordinate below is in the block's own frame.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Layer and pitch
     - Span along the edge (um)
   * - West
     - ``pass_in[143:0]``
     - Metal3, 2.52 um
     - y 1231.02 to 1591.38
   * - West
     - ``det_tready``, ``det_tvalid``, ``det_tdata[31:0]``
     - Metal3, 2.52 um
     - y 1593.90 to 1677.06
   * - East
     - ``pass_out[143:0]``
     - Metal3, 2.52 um
     - y 1231.02 to 1591.38
   * - East
     - ``pnt_tready``, ``pnt_tvalid``, ``pnt_tlast``, ``pnt_tdata[63:0]``
     - Metal3, 2.52 um
     - y 1593.90 to 1760.22
   * - South
     - ``ring_in[7:0]``, ``ring_in_frame``, ``ring_rst_n``, ``ring_clk``, ``ring_out[7:0]``, ``ring_out_frame``
     - Metal4, 0.96 um
     - x 1370.88 to 1389.12
   * - South
     - ``scan_in[19:0]``, ``rst_n``, ``clk``, ``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_out[19:0]``
     - Metal4, 0.96 um
     - x 1390.08 to 1432.32
   * - North
     - Supply feed points only
     - TopMetal2
     - See `Supply`_

``pass_in[k]`` and ``pass_out[k]`` lie at the same height, so the bus can run straight through the block's neighbours.
``clk`` lies on the block's vertical centre line (x 1410.24 um), ``rst_n`` at 1409.28 um and ``scan_clk`` at 1411.20 um.
The LEF of the block gives every pin's exact shape.

Layers and keep-outs
--------------------

The block routes its signals on Metal2 to TopMetal1, and TopMetal2 carries only its supply straps and pins.
The straps are 20 um wide at a pitch of 36.72 um over the whole block, with an 18 um pair over the channel between the partitions, so chip-level signals must not be routed over the block on any layer.
The block contains no cells within 29.76 um of its west and east edges or 30.24 um of its south and north edges, but its supply bars occupy TopMetal1 in the north moat (y 2792.48 to 2818.48 um), and its signal pins reach the die edge.
Leave a channel of your own around the block for the chip's routing to its pins.

Inside, the four partitions sit in the corners, the top's logic in a band between them (y 1081.08 to 1738.80 um), and a channel 29.76 um wide runs between the west and east partitions (x 1395.36 to 1425.12 um).
The south half of that channel carries the south ports' nets up to the band, and holds the scan chains' end registers, the clock muxes and the stagger lines.

Supply
------

The block has one supply, ``VDD`` at 1.2 V nominal, and ``VSS``.
Two bars in the north moat collect the block's straps: VDD at y 2806.48 to 2818.48 um and VSS at y 2792.48 to 2804.48 um, both on TopMetal1.
The chip grid must join each rail at five points on TopMetal2, where a strap of that rail crosses its bar, with a contact of at least 10 x 10 um:

.. list-table::
   :header-rows: 1

   * - Rail
     - Feed points on TopMetal2, x (um)
     - y (um)
   * - VDD
     - 271.92, 859.44, 1373.52, 1961.04, 2548.56
     - 2812.48
   * - VSS
     - 308.64, 896.16, 1421.74, 1924.32, 2511.84
     - 2798.48

The block's static drop is budgeted at 2% of the supply at 1.25 times the peak power, shared as 1.3% for the top and 0.3% inside each partition at 1.0 times, measured from these feed points as ideal sources.
Any drop in the chip grid up to the feed points comes on top of that and is the chip's to budget.

Power
-----

The figures are at the typical corner (1.20 V, 25 C), from the project's IR check on the routed block of release 3.0 (commit c1a00ae), with the activity of a gate-level simulation in each window and the functional windows run at the 130 MHz grade.
At 115 MHz the functional windows draw about 130/115 less in the clocked part; release 2.0's figures at 115 MHz were 57.3 mW (steady stream) and 50.2 mW (sweep).

.. list-table::
   :header-rows: 1

   * - Mode and window
     - Power of the block
     - Of which one partition
   * - Functional, steady stream of detections at 130 MHz
     - 65.4 mW
     - 13.0 mW
   * - Functional, frame-end sweep at 130 MHz
     - 56.9 mW
     - 10.9 mW
   * - Scan shift at 50 MHz, staggered
     - 89.0 mW
     - 13.1 mW

Scan shift is the block's peak, and each level's peak is taken on its own, since a partition's functional window at the grade comes within 1% of its shift window.
At the peak each rail draws 74.2 mA, which the five feed points share as below (``make ir-windows``, shift window, on the layouts of commit c1a00ae).
The other windows, scaled to the peak, put at most 18.2 mA on one feed point, and the hand-off's IR reports give every window's currents.

.. list-table::
   :header-rows: 1

   * - Rail
     - Current at each feed point, west to east (mA)
   * - VDD
     - 12.4, 15.2, 16.8, 15.9, 13.8
   * - VSS
     - 13.3, 16.0, 14.7, 15.6, 14.5

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - Core
     - ``clk``
     - 8.70 ns (115 MHz), or 7.69 ns (130 MHz) in the speed grade
     - Port delays count from the mean clock arrival at the block's registers
   * - Ring
     - ``ring_clk``
     - 40 ns (25 MHz) or slower
     - Asynchronous to ``clk``; every crossing is synchronized inside
   * - Scan shift
     - ``scan_clk``
     - 20 ns
     - Used only in shift, with ``scan_mode`` and ``scan_en`` at 1

All three enter at the south edge by the block's vertical centre line, and their trees start at clock muxes in the south channel, about 330 to 370 um above the pins.
In shift the muxes give the top's registers ``scan_clk`` directly and each partition ``scan_clk`` through its stagger line, and in capture they give back ``clk`` and ``ring_clk``.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous and active low, and each is released through a two-stage synchronizer to its own clock.
Either can be asserted alone, with the effects that the interface description gives: a core reset keeps the committed ring settings and asks for them again, and a ring reset leaves the core running.
When ``rst_n`` falls, ``det_tready``, ``pnt_*`` and ``pass_out`` go to 0 at once, not on an edge of ``clk``, so reset their receivers with ``rst_n`` or treat that change as asynchronous.
Assert ``rst_n`` at power-up for at least two ``clk`` cycles, and allow 2,055 ``clk`` cycles after it rises for the banks' clear, and three ``ring_clk`` cycles more, before ``STATUS.core_ready`` reads 1.
With ``scan_mode`` at 1 both resets bypass their synchronizers, so the tester drives them directly, and changes them only between shift cycles, at least 20 ns before the next rising edge of any clock, because they then reach every register across the block within one shift period.

Port budgets
------------

The block meets these budgets at both corners, with a ``sg13g2_buf_4`` driving each input and 20 fF on each output.
The input budget is the time that the chip may take after the clock edge, and the output budget the time that the block takes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``det_*``
     - ``clk``
     - 3.5 ns
     - 3.5 ns
   * - ``pnt_*``
     - ``clk``
     - 3.9 ns
     - 3.9 ns
   * - ``pass_in``, ``pass_out``
     - ``clk``
     - 4.35 ns
     - 4.35 ns
   * - ``ring_*``
     - ``ring_clk``
     - 16 ns
     - 16 ns
   * - ``scan_*``
     - ``scan_clk``
     - 10 ns
     - 10 ns

Test
----

The chip's test controller drives ``scan_mode``, ``scan_en``, ``scan_clk`` and ``scan_in[19:0]``, and reads ``scan_out[19:0]``.
There are 20 chains, four a shift group:

.. list-table::
   :header-rows: 1

   * - Chains
     - Group
     - Clock
     - Shift cycles a chain
   * - 0 to 3
     - Top
     - ``scan_clk_top``
     - 1059 to 1060
   * - 4 to 7
     - ``u_bank0``
     - ``scan_clk_bank0``
     - 276 to 277
   * - 8 to 11
     - ``u_bank1``
     - ``scan_clk_bank1``
     - 276 to 277
   * - 12 to 15
     - ``u_bank2``
     - ``scan_clk_bank2``
     - 276 to 277
   * - 16 to 19
     - ``u_bank3``
     - ``scan_clk_bank3``
     - 276 to 277

The shift clock reaches the five groups one after the other, top first, so that their shift currents do not add up.
Each step is at least 1.0 ns at the fast corner, and all five groups fall within 10 ns at the slow corner, which the shift period of 20 ns covers.
Every chain starts and ends on a register of the top group by the south ports, so all scan ports are timed against ``scan_clk`` at the port, whatever the group of the chain's body.
The hand-off's scan definitions give the order of every chain, register by register.

Apply a pattern in this sequence:

#. With all three clocks low and both resets asserted, set ``scan_mode`` to 1, then release both resets.
#. With all three clocks low, set ``scan_en`` to 1.
#. Shift: pulse ``scan_clk`` once per bit, the longest chain's length of times, driving ``scan_in`` and reading ``scan_out`` against ``scan_clk``.
#. Wait at least one shift period after the last rising edge of ``scan_clk``, then, with all three clocks low, set ``scan_en`` to 0.
#. Capture: pulse ``clk`` once (and ``ring_clk`` for the ring's registers), then bring both clocks low.
#. With all three clocks low, set ``scan_en`` to 1 and shift the response out while the next pattern shifts in.

``scan_en`` may change only while ``scan_clk``, ``clk`` and ``ring_clk`` are all low, and at least one shift period after the last ``scan_clk`` rise, because the last group's registers clock up to 10 ns after the first.
Hold ``scan_mode`` at 0 in functional operation, and change it only while all three clocks are low and both resets are asserted.
Every clock gate takes ``scan_en`` as its test enable, so in shift every gate is open and every register shifts, and in capture each gate follows its functional enable.

Spare cells
-----------

Both levels carry spare clusters for metal-only fixes, 20 in each partition and 37 in the top's own rows, listed in the hand-off's ``spares.txt`` with level, instance, cell, placement origin (um, in the level's own coordinates) and orientation.
Each cluster holds two ``sg13g2_inv_2``, one ``sg13g2_buf_4``, one ``sg13g2_dlygate4sd3_1``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, one ``sg13g2_a21oi_1``, one ``sg13g2_o21ai_1``, one ``sg13g2_mux2_1``, one ``sg13g2_xor2_1`` and one scan flop ``sg13g2_sdfrbp_1``, with four ``sg13g2_tielo`` that hold every input low.
Every output is open, and the flop's clock and reset are tied low, so no spare switches.
Instance names are ``spare_rROW_cREGION_INDEX_ROLE``; the role says which cell of the cluster it is (``inv_a``, ``inv_b``, ``buf``, ``delay``, ``nand_a``, ``nand_b``, ``nor_a``, ``nor_b``, ``aoi``, ``oai``, ``mux``, ``xor``, ``flop``, ``tie_0`` to ``tie_3``).
A spare in a partition stands in all four copies at the same place, so a fix inside the partition is made once, in the partition's own layout, and reaches every copy.

To make a metal-only fix with a spare:

#. Pick the nearest complete cluster to the logic that the fix touches, and the spare of the kind needed, by query on the name and role.
#. Disconnect each input that the fix uses from its tie net, and connect it to the fix's signal; connect the spare's output to the fix's load.
#. Leave the spare's other inputs on their tie, and every unused spare as it is, tied and open. A tie cell whose last load has gone may stay with an open output.
#. For the spare flop, take its clock from the group's clock net at a leaf of the tree, its reset from the reset net of the registers beside it, and stitch ``SCD`` and ``SCE`` into the group's chain at the nearest register, so that chain lengths stay within 5% of each other.
#. Route only the touched nets again, with every other net held, as the release 2.2 fix did (``flow/snook_cp/eco_route.tcl`` of commit 785aad1), and run the full sign-off on the changed level. A fix in a partition changes its abstract and timing views, so run the top's sign-off too.

Release 3.0 is a base-layer revision, so every spare cluster is complete again: 20 in each partition and 37 in the top's own rows.

The spare cells are dont-touch in the flow's repairs except the flop and its tie cell. Spares take 3.65% of a partition's standard-cell area and 1.87% of the top's own.
The final netlists carry the spares, and no decap.

The 1024-word derivative
------------------------

The derivative ``snook_cp_1k`` is a second block with the same ports, clocks, resets, port budgets, layers, test sequence and spare scheme as ``snook_cp``, and its own names: the top ``snook_cp_1k`` and the partition ``voxel_bank_1k``, so that both blocks' views can stand in one chip library.
Its partition carries 17 spare clusters, placed over its logic rather than over every free row, and its top 56 in the top's own rows, all listed in its hand-off's ``spares.txt``.
It runs at 115 MHz only.
Take its GDS, LEF, netlists, parasitics and timing views as a set from its own hand-off folder.

.. list-table::
   :header-rows: 1

   * - Item
     - ``snook_cp_1k``
   * - Outline
     - 3554.88 x 3554.88 um, partitions 1732.80 x 1334.34 um at the corners, channels 29.76 um
   * - West pins, Metal3 at 2.52 um
     - ``pass_in[143:0]`` at y 1597.68 to 1958.04, ``det_tready``, ``det_tvalid``, ``det_tdata[31:0]`` at y 1960.56 to 2043.72
   * - East pins, Metal3 at 2.52 um
     - ``pass_out[143:0]`` at y 1597.68 to 1958.04, ``pnt_tready``, ``pnt_tlast``, ``pnt_tvalid``, ``pnt_tdata[63:0]`` at y 1960.56 to 2126.88
   * - South pins, Metal4 at 0.96 um
     - Ring ports at x 1738.08 to 1756.32, scan, reset and clock ports at x 1757.28 to 1799.52, ``clk`` at x 1777.44
   * - Band of the top's logic
     - y 1364.58 to 2188.62 um, with the ingress SRAM at its west end and the merge's SRAMs at its east end
   * - Supply bars in the north moat, TopMetal1
     - VDD at y 3540.88 to 3552.88 um, VSS at y 3526.88 to 3538.88 um
   * - VDD feed points on TopMetal2, x (um), at y 3546.88
     - 345.36, 1079.76, 1740.72, 2475.12, 3209.52
   * - VSS feed points on TopMetal2, x (um), at y 3532.88
     - 382.08, 1116.48, 1788.94, 2438.40, 3172.80
   * - Chains
     - 20, four a shift group, as in ``snook_cp``; chain lengths are in the hand-off's scan definitions
   * - Reset clear
     - Allow 4,103 ``clk`` cycles after ``rst_n`` rises for the banks' clear, and three ``ring_clk`` cycles more, before ``STATUS.core_ready`` reads 1
   * - ``ID``
     - 0x5D

The south partitions' far edge lies about 3.53 mm from the north feed points, 26% further than in ``snook_cp``, and the block's static drop is held to the same shares as ``snook_cp``'s (1.3% for the top and 0.3% inside each partition at the peak power, 2% in all at 1.25 times it).
Its power at the sign-off workload is in the release note, and every window's power, drop and feed-point currents are in the hand-off's IR reports.

What you must check
-------------------

* The chip grid joins each rail at all ten feed points, on TopMetal2, and its own drop up to them fits the chip's budget.
* No chip-level signal or supply shape other than the feed contacts overlaps the block on any layer.
* The chip's timing meets the port budgets above at the block's pins, with the block's timing models of each corner (or its netlist and parasitics).
* The test controller keeps the ``scan_en`` rule, and its shift period is at least 20 ns.
* The chip's DRC and LVS, run on the merged GDS, see the block's GDS as delivered: its manifest lists the SHA-256 of every file.
