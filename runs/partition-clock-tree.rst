Partition clock tree
====================

The partition's first clock tree was built with leaf clusters of eight sinks, the library's fanout limit, and no bound on skew.
The tree builder then spent skew on the data paths, and the register clock arrivals at the slow corner spread from 577 to 1131 ps:

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk" has 1107 sinks.
   [INFO CTS-0018]     Created 217 clock buffers.
   [INFO CTS-0016]     Fanout distribution for the current clock = 1:2, 2:3, 3:3, 4:4, 5:11, 6:19, 7:63, 8:58..

Sign-off holds every register on a port path to within 300 ps of the mean arrival, and the top balances its tree to one latency from the partition's views, so a spread of this size is not usable.
The tree was built again with a skew bound of 0.15 ns, passed to the router with the tree's options.

.. list-table::
   :header-rows: 1

   * - Figure
     - No bound
     - 0.15 ns bound
   * - Register clock arrivals, slow corner
     - 577 to 1131 ps
     - 738 to 910 ps
   * - Clock buffers
     - 217
     - 195
   * - Setup slack after repair, slow corner
     - +1.16 ns
     - +0.89 ns
   * - Hold slack after repair, fast corner
     - +0.10 ns
     - +0.10 ns
   * - Hold buffers
     - 106
     - 152

The bound costs 0.27 ns of setup slack and 46 more hold buffers, both well within the limits.

What was not checked
--------------------

The tree was judged on placement estimates only here, and the top was not timed against it.
