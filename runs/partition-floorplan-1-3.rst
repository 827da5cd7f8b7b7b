Partition floorplan at 1.3:1
============================

The partition was laid out with its two SRAM rows side by side, which made it 1512.00 x 933.66 um (1.62:1).
At 1.3:1 that arrangement cannot reach 52% utilization, because two SRAMs and their keep-outs take 1371 um of width.
The four SRAMs were therefore stacked in one column at the west edge, in two facing pairs with a pin channel each, and the outline was set to 1365.12 x 1050.84 um.
The partition was then placed again from the same netlist, on eight threads, and the floorplan check was run on the detailed placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAM rows
     - SRAM column
   * - Outline
     - 1512.00 x 933.66 um (1.62:1)
     - 1365.12 x 1050.84 um (1.299:1)
   * - Utilization at placement
     - 51.9%
     - 51.3%
   * - Placed setup slack, slow corner
     - +1.01 ns
     - +0.70 ns
   * - Worst path
     - SRAM read data into ``g_lane[2].u_lane.read_data[3]``
     - SRAM read data into ``g_lane[3].u_lane.read_data[15]``
   * - Time to detailed placement
     - 48 s
     - 37 s

The worst paths are still the SRAM read paths.
The SRAM's clock-to-output is about 7.0 ns under its load, which leaves under a nanosecond for the wire to the read register.
In the column the read registers sit in the channels by the SRAM pins, and the rest of the logic gathers at the channels' east mouths.
The floorplan check passed every item:

.. code-block:: text

   PASS macro_orientation      g_lane\[0\]...:R0 g_lane\[1\]...:MX g_lane\[2\]...:R0 g_lane\[3\]...:MX
   PASS pin_channels           78.85 78.85 um between the facing pairs
   PASS pin_sides              0 pins off the south edge's last 200.0 um
   PASS utilization            51.3% (cells 124408 um2, SRAMs 602601 um2, core 1418193 um2)
   PASS aspect                 1.299:1, 0.07% from 1.30:1
   PASS strap_pitch            (width + channel) / pitch = 19.000

What was not checked
--------------------

The channels are 78.85 um high, a little under the 80 um aimed for, because the SRAM column must fit 278 rows.
The top level was not rebuilt on the new abstract, and its own outline still assumes partitions of 1512.00 x 933.66 um.
