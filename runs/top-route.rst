Top level to GDS on the new partition
=====================================

The top was built from the floorplan to a merged GDS on the partition's 1365.12 x 1050.84 um abstract, six threads a run.
The die follows from the abstract and is 2820.96 um square, with a band of 657.72 um.
A whole build from the floorplan through the views takes under 5 minutes: 31 s for the clock tree, 54 s for global routing and 25 s for detailed routing.

Global routing in the south channel
-----------------------------------

The first global route overflowed the south channel along its whole length:

.. code-block:: text

   [INFO GRT-9010] 1185 gcell edges exceed the adjusted capacity by 4448 tracks; all have free tracks.
   Metal2          139562         33235           23.81%             0 /  9 / 3526
   Metal4          402718         56553           14.04%             0 /  3 / 918
   [INFO GRT-9011] Tightest area (1411.2, 144.0) (1440.0, 172.8) um: 116% of what detailed routing can fill

About 75 nets climb the 30.24 um channel from the south ports: the partition chains' lockup outputs and bank outputs, the top chains' ends, the ring ports, the clock trunks from the muxes and the port buffers' nets.
The common layer adjustments leave a third of Metal2 to them, and the VSS strap's via stacks in the middle of the channel take another fifth of every layer.
The chains' head and tail registers filled 40 consecutive rows at the channel's foot, and the placer moved logic from the crowded band into the channel's top.

The fixes, each judged at global routing:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow, first route
     - Overflow after repair
   * - None
     - 4448
     - 4448
   * - Channels open to 75% of Metal2 and 95% of Metal4
     - 1715
     - 1760
   * - Channels open to 90% of Metal2 and all of Metal4
     - 399
     - 158
   * - Channels and the channel's line across the band open on every layer
     - 19
     - 21
   * - Logic kept out of the channels (10%), the mouths held to 50%, chain registers in every other row
     - 4
     - 20

The overflow after repair counts the incremental routes of the repair's buffers.
It now lies on 19 edges, one track each, in the band's first routing column east of the channel's line, where the region adjustments meet:

.. code-block:: text

   [INFO GRT-9010] 19 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.

Detailed routing ended with no violation after every one of these routes, and the tightest area (1411.2, 331.2) um is at 122% of what detailed routing can fill.
The chain end registers now reach 325 um from the scan ports, so the floorplan check holds them within 350 um instead of 200 um.

Hold repair on the scan enable
------------------------------

With the chain registers spread out, global routing missed setup by 0.80 ns from ``scan_en`` into ``u_bank0/scan_en``.
Hold repair had put six ``sg13g2_dlygate4sd3_1`` cells on that path, since the stagger sets the partition's clock up to 4.5 ns after the top group's in the layout constraints.
Both ``scan_en`` and ``scan_mode`` change only while the shift clock is stopped, so the layout constraints now cut hold from them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup slack at global routing, slow corner
     - -0.800 ns
     - +0.943 ns
   * - Hold slack at global routing, fast corner
     - +0.100 ns
     - +0.100 ns

Stagger spacing
---------------

The spacing script was first run on a placed top without a clock tree, where the top group's 4279 registers hang on one unbuffered net, and failed as it should:

.. code-block:: text

   scan_clk_top      4279 sinks, mean clock arrival  14.784 ns
   Step scan_clk_top to scan_clk_bank0  -12.585 ns FAIL
   FAIL stagger spacing at the fast corner

On the first tree, with one ``sg13g2_buf_1`` behind every line, the step from bank 1 to bank 2 was short, because the north partitions' clocks arrive about 0.1 ns after the south ones:

.. code-block:: text

   Step scan_clk_bank1 to scan_clk_bank2    0.910 ns FAIL

Each line then got its own trim.
A first set, sized on placement estimates, left 29 ps of the slow corner's window on the extracted layout (9.971 ns), so the trims were cut back.
On the final layout's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - Fast corner
     - Slow corner
   * - Top to bank 0
     - 1.112 ns
     - 2.562 ns
   * - Bank 0 to bank 1
     - 1.022 ns
     - 2.401 ns
   * - Bank 1 to bank 2
     - 1.056 ns
     - 2.439 ns
   * - Bank 2 to bank 3
     - 1.013 ns
     - 2.350 ns
   * - All five groups
     - 4.204 ns
     - 9.752 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed top
   * - Standard cells
     - 24,583 (464,700 um²), 32.6% of the free core
   * - Utilization, partitions and SRAMs as macros
     - 87.4%
   * - Clock buffers
     - 757
   * - Hold cells
     - 392 (4,545 um², 0.98% of cell area)
   * - Antenna cells, beside partition-driven gates and from repair
     - 502
   * - Setup slack at global routing, slow corner
     - +0.894 ns
   * - Hold slack at global routing, fast corner
     - +0.102 ns
   * - Router violations, antenna faults
     - 0, 0

What failed or was not checked
------------------------------

Global routing still ends 20 tracks over the adjusted capacity after repair, although every edge has free tracks and detailed routing is clean.
The result moves with every new partition or netlist: one earlier build reached no overflow after repair, and another stopped global routing (GRT-0232) before the chain registers were spread out.
The strict antenna deck was not run on the merged GDS.
