SRAM read clock at 7.69 ns
==========================

At 7.69 ns the SRAM read leaves 0.17 ns for the read-data wire, the clock skew between ``A_CLK`` and the register and the derate on their unshared clock path.
In the first layouts at the grade the read was the worst end of both levels: -0.052 ns in the partition, where each lane's ``read_data`` stood in the band behind two repair inverters, and -0.161 ns at the top (``runs/grade-first-layout.rst``).

Change
------

``flow/common/read_registers.tcl`` finds every SRAM's read port by query, as the ``A_DOUT`` and ``A_CLK`` pair whose data pins drive loads, and its registers as those loads.
After macro placement and before any global placement (``post_macro_place.tcl``), each register is placed on the free site nearest its pin in the first row outside the SRAM's halo on its pin side, set firm, and its data net is kept from the repairs.
After the tree (``post_cts.tcl``) each leaf net of the read registers' clock gets one ``sg13g2_buf_4`` ahead of their clock pins, by ``insert_buffer -load_pins``, with a delay cell ahead of it only where the buffer alone arrives short of the target.
The target is 0.25 ns late at the slow corner and the bound 0.50 ns, written in the tree script with their reason; the flow stops if the bound exceeds the launched stage's slack or a read-data net carries a cell.
``make read-clock-check`` and ``make read-clock-check-top`` hold each final layout to the bound on its extracted wires at both corners.

Figures
-------

The partition's figures before and after are from two builds of the same netlist at 4 threads, the flow without and with the change, signed off with ``--only slack,clocks,electrical``.

.. list-table::
   :header-rows: 1

   * - Partition figure
     - Before
     - After
   * - Setup slack at placement (ideal clock)
     - -0.111 ns, total -4.61 ns
     - +0.196 ns, total 0
   * - Setup slack after the tree, at global route
     - -0.066 ns, -0.077 ns
     - +0.286 ns, +0.287 ns
   * - Sign-off at 7.69 ns, setup and hold
     - -0.052 ns, +0.041 ns
     - +0.350 ns, +0.080 ns
   * - Sign-off at 8.70 ns, setup
     - +0.958 ns
     - +1.360 ns
   * - Read registers, distance from their pin
     - Up to 761 um, 93 of 128 data nets buffered
     - 13.1 to 13.6 um, none buffered
   * - Hold buffers inserted after the tree
     - 369
     - 435

At the top the query finds the ingress FIFO's 25 ``read_word`` registers and the merge's 64 ``pnt_tdata`` registers.
Before the late branch the FIFO's registers arrived 0.035 to 0.040 ns ahead of its ``A_CLK`` at the slow corner, and the merge's 0.065 to 0.074 ns after theirs; after it they arrived 0.209 to 0.226 ns late at the slow corner and 0.093 to 0.101 ns at the fast corner (the flow's log of commit 86200c4).
The read ends at 7.69 ns then signed off at +0.322 ns (FIFO) and +0.346 ns (merge), against -0.161 ns and +0.006 ns on the first layout.

The check was seen to fail twice: with its bound overridden to 0.30 ns it failed the four lanes whose slow lateness reaches 0.32 to 0.40 ns, and on a partition built without the change it reported 349 faults (93 buffered read-data nets and 128 registers neither fixed nor near their pins) while the lateness itself, +0.07 to +0.14 ns from the tree alone, stayed inside the bound.

Open
----

On the routed partition the lateness reaches 0.40 ns at the slow corner against 0.29 to 0.34 ns at the tree, so routing adds up to 0.1 ns to the branch; the bound keeps 0.1 ns in hand.
The 66 more hold buffers after the tree in the partition were not traced to their endpoints.
