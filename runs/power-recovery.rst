Power recovery by clock gating
==============================

Release 1.1's power reports showed registers taking half of the partition's power and 60% of the top's own, most of them clocked on every edge while their stage was idle, and most of the rest in the clock tree that drives them.
Release 2.0 gates every group of at least eight registers that load on a shared condition (specification, section Clock gating) and lays both levels out again with release 1.0's floorplan, grid and flow settings.

The figures below come from one ``make signoff THREADS=8`` in an empty clone of commit c6513e8 (see ``doc/release-2.0.rst``), and for release 1.1 from its own release run (``runs/release-1.1.rst``).
Both use the same locked benches and workloads, the partition's own workload for the partition and the top's ``workload`` run for the top.
The tables by class and by group are ``make power-groups POWER_BEFORE=...`` with release 1.1's sign-off folders named as the earlier runs.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Cells (sign-off power report, typical corner)
     - Release 1.1 (mW)
     - Release 2.0 (mW)
   * - Registers (1,099)
     - 4.560
     - 2.021
   * - Clock gates (11, then 37)
     - 0.025
     - 0.130
   * - Clock tree buffers
     - 1.771
     - 1.048
   * - SRAMs
     - 2.150
     - 2.150
   * - Other buffers
     - 0.591
     - 0.327
   * - Logic
     - 0.131
     - 0.111
   * - Total (``power_mw``), goal at most 7.38
     - 9.228
     - 5.787

.. list-table::
   :header-rows: 1

   * - Gated group, four lanes together
     - Registers
     - Enabled
     - Release 1.1 (mW)
     - Release 2.0 (mW)
   * - Lane address fields
     - 44
     - 23.8%
     - 0.202
     - 0.113
   * - Lane read fields
     - 44
     - 23.8%
     - 0.206
     - 0.076
   * - Lane modify fields and SRAM word
     - 172
     - 23.8%
     - 0.830
     - 0.237
   * - Lane write word and data
     - 164
     - 23.8%
     - 0.809
     - 0.233
   * - Lane first history word
     - 128
     - 23.8%
     - 0.631
     - 0.158
   * - Lane second history word
     - 128
     - 23.8%
     - 0.631
     - 0.160
   * - Update FIFO head
     - 13
     - 53.9%
     - 0.075
     - 0.055
   * - Settings copies
     - 40
     - 2.7%
     - 0.202
     - 0.008

The lanes carry an operation in 23.8% of the cycles of the partition's workload, so their 680 registers fell from 3.31 mW to 0.98 mW.
The clock tree lost 0.72 mW, since the buffers below each gate now switch only when it is open.

Top
---

.. list-table::
   :header-rows: 1

   * - Cells (sign-off power report, typical corner)
     - Release 1.1 (mW)
     - Release 2.0 (mW)
   * - Registers and latches (4,287 cells)
     - 11.753
     - 6.576
   * - Clock gates (64, then 100)
     - 0.058
     - 0.158
   * - Clock tree buffers
     - 5.088
     - 3.233
   * - Top's SRAMs
     - 0.087
     - 0.087
   * - Other buffers
     - 2.041
     - 1.856
   * - Logic
     - 0.701
     - 0.649
   * - Top's own logic (``power_mw - macro_power_mw``), goal at most 15.7
     - 19.64
     - 12.47
   * - Four partitions and the top's SRAMs (``macro_power_mw``)
     - 37.00
     - 23.23
   * - Total (``power_mw``), goal at most 45.3
     - 56.64
     - 35.70

.. list-table::
   :header-rows: 1

   * - Gated group
     - Registers
     - Enabled
     - Release 1.1 (mW)
     - Release 2.0 (mW)
   * - Ingress buffer input word
     - 25
     - 7.8%
     - 0.107
     - 0.042
   * - Ingress buffer read word
     - 25
     - 7.8%
     - 0.112
     - 0.017
   * - Ingress buffer queue
     - 100
     - 2.0%
     - 0.415
     - 0.024
   * - Ingress row and column products
     - 88
     - 23.4%
     - 0.444
     - 0.116
   * - Ingress direction
     - 36
     - 23.4%
     - 0.173
     - 0.052
   * - Ingress range products
     - 54
     - 23.4%
     - 0.263
     - 0.081
   * - Ingress distance
     - 23
     - 23.4%
     - 0.112
     - 0.038
   * - Ingress x slot
     - 23
     - 7.8%
     - 0.106
     - 0.015
   * - Ingress y slot
     - 22
     - 7.8%
     - 0.101
     - 0.014
   * - Ingress gathered axes
     - 82
     - 7.8%
     - 0.376
     - 0.047
   * - Ingress walk product halves
     - 47
     - 23.4%
     - 0.232
     - 0.066
   * - Ingress walk counts
     - 40
     - 7.8%
     - 0.180
     - 0.021
   * - Ingress x product
     - 31
     - 7.8%
     - 0.146
     - 0.019
   * - Ingress y product
     - 31
     - 7.8%
     - 0.144
     - 0.019
   * - Ingress ray
     - 133
     - 7.8%
     - 0.619
     - 0.075
   * - Engine x terms, four engines
     - 172
     - 41.5%
     - 0.868
     - 0.429
   * - Engine y terms, four engines
     - 172
     - 13.5%
     - 0.803
     - 0.153
   * - Engine z terms, four engines
     - 172
     - 13.4%
     - 0.805
     - 0.152
   * - Merge pick fields
     - 30
     - 2.1%
     - 0.150
     - 0.009
   * - Merge scale fields
     - 53
     - 2.1%
     - 0.268
     - 0.012
   * - Merge last-record slots
     - 36
     - under 0.1%
     - 0.183
     - 0.003

The x terms stay open longest because a tie between axes goes to x.
The registers that stay ungated (the pass-through bus, the ring's staging registers, valid bits, counters and pointers) and the clock tree above the gates take most of what is left.

Timing, tree and IR
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Partition setup, slow corner / hold, fast corner
     - +0.630 / +0.082 ns
     - +0.739 / +0.088 ns
   * - Top setup, slow corner / hold, fast corner
     - +0.677 / +0.052 ns
     - +0.754 / +0.050 ns
   * - Flat timing, worst setup / hold over every mode and corner
     - +0.629 / +0.052 ns
     - +0.726 / +0.037 ns
   * - Partition clock latency / skew (sign-off)
     - 0.866 / 0.116 ns
     - 1.068 / 0.162 ns
   * - Top clock latency / skew (sign-off)
     - 1.858 / 0.644 ns
     - 1.945 / 0.504 ns
   * - Stagger steps at the fast corner, window at the slow corner
     - 1.057 to 1.090 ns, 9.905 ns
     - 1.061 to 1.082 ns, 9.915 ns
   * - Hold cells, share of cell area (top / partition)
     - 2.48% / 3.39%
     - 2.99% / 4.89%
   * - Static IR drop, sign-off workload (top / partition)
     - 0.247% / 0.035%
     - 0.215% / 0.037%
   * - Partition utilization (sign-off)
     - 51.8%
     - 51.4%

The gating checks are timed in every mode at both corners by sign-off's ``slack`` check and by the flat timing, and none is the worst end of any mode after routing.
Hold at the fast corner in flat timing is +0.037 ns, at the pass-through bus's west stage, where the top's own run reads +0.060 ns.

IR drop in each window, at 1.0 times the peak for each level and summed at 1.25 times (``make ir-windows``):

.. code-block:: text

   window rail   chip_mw   bank_mw  top_raw  top_pct  at_bank bank_pct  sum_pct verdict
   func   VDD      56.97     11.42    0.299    0.450    0.290    0.046    0.420 PASS
   func   VSS      56.97     11.42    0.282    0.425    0.309    0.026    0.419 PASS
   sweep  VDD      49.87      9.53    0.275    0.473    0.317    0.055    0.465 PASS
   sweep  VSS      49.87      9.53    0.257    0.443    0.320    0.032    0.440 PASS
   shift  VDD      85.77     12.65    0.425    0.425    0.310    0.026    0.419 PASS
   shift  VSS      85.77     12.65    0.445    0.445    0.290    0.023    0.392 PASS
   peak power 85.77 mW (chip), 12.65 mW (one partition)

Release 1.1 read 70.60 mW (functional), 65.18 mW (sweep) and 87.45 mW (shift).
Gating lowered the functional windows by 19% and 23% and shift by 2%, since ``scan_en`` opens every gate in shift, so shift stays the peak and decides IR.
The worst drop is now 0.473% for the top at the peak (sweep window, VDD), against 0.464% before, because each window's drop is scaled to the peak, and the sweep window's power now lies further below the peak.

What did not work
-----------------

The gated top's global routing ends with 10 routing-cell edges over their adjusted capacity by 11 tracks, in one column east of the channel line at the die's centre, where release 1.1 ended clean.
Three attempts did not clear it without breaking another rule, and detailed routing finished with 0 violations (``runs/gated-top-routing-overflow.rst``).

The first configuration of the top's own-logic goal named the formula as the goal's figure, so sign-off measured no such figure and failed its goal check in the first clean run, whose every other check passed.
The goal now has a name and gives the formula as its value.
