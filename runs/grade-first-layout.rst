First layouts at 7.69 ns
========================

The first layouts of the 130 MHz grade were built from the release 2.2 RTL (commit dd8e711, the constraints at 7.69 ns and nothing else changed) with the flow as it stood, at 8 threads, and timed by the sign-off command at both periods (``--only slack,clocks,electrical,sdc``).
The worst ends of each level were then grouped by unit with ``scripts/worst_ends.py`` on the sign-off's timing facts of ``func`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``voxel_bank``
     - ``snook_cp``
   * - Setup slack at placement, flow's estimate
     - -0.11 ns
     - -0.14 ns
   * - Setup slack at 8.70 ns, sign-off
     - +0.958 ns
     - +0.849 ns
   * - Setup slack at 7.69 ns, sign-off
     - -0.052 ns (32 of 2,447 ends)
     - -0.161 ns (28 of 9,031 ends)
   * - Hold slack, sign-off (both periods)
     - +0.041 ns
     - +0.066 ns
   * - Partition clock pins' minimum period at the top
     - Not applicable
     - -0.054 ns (7.744 ns in the partition's view)

Worst ends at 7.69 ns
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - From, to
     - Worst
     - Ends
     - Cause
   * - ``voxel_bank``
     - Each lane's SRAM ``A_DOUT`` to ``read_data``
     - -0.052 ns
     - 128 under 0.3 ns
     - The SRAM read, with the register in the band behind two repair inverters
   * - ``voxel_bank``
     - ``w_hit`` to the sweep's ``score_hit_product``
     - +0.419 ns
     - 2
     - Multiplier, in time
   * - ``snook_cp``
     - Ingress FIFO SRAM ``A_DOUT`` to ``u_buffer.read_word``
     - -0.161 ns
     - 25
     - The SRAM read
   * - ``snook_cp``
     - Ingress ``s2_range`` to ``range_low_product`` and ``range_high_product``
     - -0.159 ns
     - 16
     - A 24 by 6 bit product launched from the second stage's gated branch 0.35 ns after the third stage's capture clock
   * - ``snook_cp``
     - Merge SRAMs' ``A_DOUT`` to ``pnt_tdata``
     - +0.006 ns
     - 64
     - The SRAM read
   * - ``snook_cp``
     - Merge entry pointers to the pick registers
     - +0.175 ns
     - 2
     - In time
   * - ``snook_cp``
     - Ray engine ``x_term`` to ``out_addr`` and ``x_term``
     - +0.475 ns
     - 2
     - The engine's step, in time after repair

The partition's timing view carries the read path as its clock pin's minimum period, so the top fails ``min_period`` on the four partition clock pins until the partition's read closes.
No hold end was under 0.06 ns at the top, and the partition's worst were the SRAM write ports (+0.041 ns).

Fixes at the cause
------------------

* SRAM reads, both levels: read-data registers at the SRAMs' read-data pins and a bounded late clock on their branch.
* Ingress range product: the estimate that synthesis builds from leaves out the skew between gated branches, which the top's tree makes up to 0.35 ns.
  Synthesis now times cells and wires with a late derate 5% over the sign-off's, SRAMs aside (``tools/synth.tcl``).
  The top rebuilt from that netlist gave the range product +0.307 ns and +0.255 ns at 7.69 ns, for 1.8% more cells at synthesis (16,887 logic cells against 16,529); the SRAM read stayed the worst end at -0.075 ns.
* Ray engine step: in time at this layout, but the two-entry output buffer of each engine takes the crossbar's accept out of the loop, so that placement and repair no longer set its margin.

The layout of the partition before these fixes read the SRAM path at -0.11 ns at placement, so the placement figures above are of the read alone.
