First whole sign-off of the top
===============================

The routed top of commit d44f803 went through a whole sign-off run with six threads, three times the tools' time-outs and the kit's extra DRC rules left out, as the top's size allows.
The run took 60 minutes, 47 of them in DRC, whose two processes peaked at about 9 and 7 GB.

.. code-block:: text

   PASS  slack        66 of 66 items passed, 320 s
   PASS  routing      6 of 6 items passed, 672 s
   FAIL  drc          3 of 4 items passed, 3569 s
           fail pending/*: nothing fails under the pending row snook_cp:drc: remove the row
   OPEN  ir           1 of 2 items passed, 1147 s
           fail drop/VDD: 1.1364 % (at most 1.1), 13.6 mV at clkbuf_leaf_0_clk (1397.25, 366.827)
   SIGNOFF FAIL snook_cp (not signed off): 15 passed; failed: gatesim, crossings, power, drc, corners,
     parasitics, constrained, exceptions; open: equiv, rtl, structure, ir, lvs, sdc, levels, record

Every check that failed did so only because its pending row from before the layout had nothing left under it, and those rows are gone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - ``func``
     - +0.760 ns
     - +2.302 ns
     - +3.008 ns
     - +0.228 ns
     - +0.139 ns
     - +0.077 ns
   * - ``capture``
     - +0.760 ns
     - +2.302 ns
     - +3.008 ns
     - +0.228 ns
     - +0.139 ns
     - +0.077 ns
   * - ``shift``
     - +1.888 ns
     - +2.649 ns
     - +3.001 ns
     - +0.228 ns
     - +0.139 ns
     - +0.080 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Router violations, antenna faults, DRC markers
     - 0, 0, 0
   * - Utilization, partitions and SRAMs as macros
     - 87.4%
   * - Clock latency, skew and slew at the top's registers
     - 2.59 ns, 0.175 ns, 57 ps
   * - Power, functional workload, partitions by their views alone
     - 19.98 mW
   * - Static drop on VDD
     - 1.136% (13.6 mV)

Open items
----------

The drop on VDD is 0.036 points over the top's share of the IR budget.
The worst point is a clock buffer by the stagger lines in the south channel, 2.45 mm from the nearest feed point.
The strap lattice puts a VSS strap on the channels' centre line and no VDD strap in them, so pdngen joins the channels' VDD rails by a 3 um TopMetal1 strap that runs 1,050 um to the band, with no TopMetal2 above it.
With the partitions counted by their own runs (9.12 mW each, 56.5 mW in all) the drop at the same buffer is 1.195% (14.3 mV), and VSS passes.

Two ways to give the channels their own VDD feed were tried on a copy of the flow.
A VDD strap drawn on TopMetal1 by hand stopped pdngen's repair of the channels' rows (PDN-0179).
A 3 um pdngen strap on TopMetal1 with an 8.5 um TopMetal2 strap drawn above it passed VDD, and detailed routing ended clean, but pdngen then left the VSS feed point on the channels' centre line without its TopMetal2 strap:

.. code-block:: text

   error drop/VSS: power.sources: ['TopMetal2', 1410.48, 2798.96] lies on no wire of VSS

Neither went into the flow.

The partition's GDS had been written again after its passing run (``voxel_bank_full4``), so no run of the partition had judged the file that the top merges, and ``levels`` and the partition's LVS item failed.
A whole run of the partition on that file passed, and with the top pointed at it both pass:

.. code-block:: text

   SIGNOFF PASS voxel_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   FAIL  lvs          11 of 12 items passed, 656 s
           fail pending/inside/voxel_bank: nothing fails under the pending row snook_cp:lvs:inside/voxel_bank: remove the row
           note: black boxes, not checked inside: voxel_bank (passed in build/signoff_runs/snook_cp_partition/report.json)
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row snook_cp:levels: remove the row

Structure, equivalence, the RTL comparison and the scan outputs' budgets failed on the unread detection bits, the partitions' rewired scan inputs and scan_out budgets of 0 ns, which the configuration and constraints have since listed.
Run again on the same layout with those entries, all four pass:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 341 s
           fail pending/*: nothing fails under the pending row snook_cp:rtl: remove the row
           note: not a full proof: 86 of 14095 compare points rest on 20000 random cycles

In the whole run the RTL comparison had left 136 registers undecided, in the ingress and ray engines, and with the partitions' scan inputs held it leaves 86 compare points to random cycles.

The run was made without ``--record``, so the figures are not in the sign-off record.
