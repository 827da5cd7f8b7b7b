Integration notes
=================

Snook-CP is delivered as one hardened block, ``snook_cp``, with four copies of the ``voxel_bank`` partition inside.
You place it as a square macro in the chip's floorplan, feed its supplies from the chip grid at its north edge, and connect its ports by side.
This page lists what the chip needs to do for the block.
The behaviour at the ports is in the Snook-CP interface description.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
   * - West
     - ``det_*``, ``pass_in``
   * - East
     - ``pnt_*``, ``pass_out``
   * - South
     - ``ring_*``, ``scan_*``, ``clk`` and ``rst_n`` at the centre
   * - North
     - Supply taps only

The block routes signals up to TopMetal1 and keeps TopMetal2 for its supply straps.
Chip-level routing may cross the block on TopMetal2 only between its straps, and not at all over the north-edge supply bars.

Supply
------

The chip grid must tap the block at five points per rail on TopMetal2 along the north edge, at the feed points that the block's LEF marks as supply pins.
Inside, TopMetal2 straps run north to south over the whole die, each over a TopMetal1 strap of the same net in the partitions and in the top's band.
The static drop limit of 2% per rail at 1.25 times the larger of the functional and shift powers is shared between the levels: 1.1% for the top and 0.5% inside each partition, at 1.0 times the power.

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
     - 8.70 ns
     - Port delays count from the mean arrival at the block's registers
   * - Ring
     - ``ring_clk``
     - 40 ns
     - Asynchronous to ``clk``; every crossing is synchronized inside
   * - Scan shift
     - ``scan_clk``
     - 20 ns
     - Used only with ``scan_mode`` and ``scan_en`` at 1

The port budgets that the block meets are: detection input 3.5 ns, point output 3.9 ns, pass-through bus 4.35 ns each way, ring 16 ns and scan ports 10 ns, all with a ``sg13g2_buf_4`` driver and a 20 fF load.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is synchronized inside the block to its own clock.
Either can be asserted alone, with the effect given in the interface description.
Assert ``rst_n`` at power-up for at least two ``clk`` cycles, and allow 2,048 cycles after its release for the banks' clear before ``STATUS.core_ready`` reads 1.

Test
----

The chip's test controller drives ``scan_mode``, ``scan_en``, ``scan_clk``, ``scan_in[19:0]`` and reads ``scan_out[19:0]``.
Chains 0 to 3 hold the top's registers and chains 4k + 4 to 4k + 7 those of bank k.
The shift clock reaches the five groups (top, then banks 0 to 3) about 1.1 ns apart at the fast corner, to spread the shift current.
All scan ports are timed against ``scan_clk`` at the port.

The controller must change ``scan_en`` only while ``scan_clk``, ``clk`` and ``ring_clk`` are all low, and at least one shift period after the last ``scan_clk`` rise.
It holds ``scan_mode`` at 0 in functional operation and changes it only in reset.
