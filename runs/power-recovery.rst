Power recovery by clock gating
==============================

Release 1.1's power reports showed registers taking half of the partition's power and 60% of the top's own, most of them clocked on every edge while their stage was idle, and most of the rest in the clock tree that drives them.
Release 2.0 gates every group of at least eight registers that load on a shared condition (specification, section Clock gating) and lays both levels out again with release 1.0's floorplan, grid and flow settings.

The figures below come from one ``make signoff THREADS=8`` in an empty clone of commit 7964297 (see ``doc/release-2.0.rst``), and for release 1.1 from its own release run (``runs/release-1.1.rst``).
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
     - 6.623
   * - Clock gates (64, then 100)
     - 0.058
     - 0.159
   * - Clock tree buffers
     - 5.088
     - 3.543
   * - Top's SRAMs
     - 0.087
     - 0.087
   * - Other buffers
     - 2.041
     - 1.862
   * - Logic
     - 0.701
     - 0.654
   * - Top's own logic (``power_mw - macro_power_mw``), goal at most 15.7
     - 19.64
     - 12.84
   * - Four partitions and the top's SRAMs (``macro_power_mw``)
     - 37.00
     - 23.23
   * - Total (``power_mw``), goal at most 45.3
     - 56.64
     - 36.07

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
     - 0.019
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
     - 0.082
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
     - 0.015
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
     - 0.020
   * - Ingress x product
     - 31
     - 7.8%
     - 0.146
     - 0.019
   * - Ingress y product
     - 31
     - 7.8%
     - 0.144
     - 0.020
   * - Ingress ray
     - 133
     - 7.8%
     - 0.619
     - 0.074
   * - Engine x terms, four engines
     - 172
     - 41.5%
     - 0.868
     - 0.429
   * - Engine y terms, four engines
     - 172
     - 13.5%
     - 0.803
     - 0.150
   * - Engine z terms, four engines
     - 172
     - 13.4%
     - 0.805
     - 0.151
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
     - 0.004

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
     - +0.894 / +0.075 ns
   * - Flat timing, worst setup / hold over every mode and corner
     - +0.629 / +0.052 ns
     - +0.726 / +0.066 ns
   * - Partition clock latency / skew (sign-off)
     - 0.866 / 0.116 ns
     - 1.068 / 0.162 ns
   * - Top clock latency / skew (sign-off)
     - 1.858 / 0.644 ns
     - 1.889 / 0.304 ns
   * - Stagger steps at the fast corner, window at the slow corner
     - 1.057 to 1.090 ns, 9.905 ns
     - 1.065 to 1.070 ns, 9.895 ns
   * - Hold cells, share of cell area (top / partition)
     - 2.48% / 3.39%
     - 2.00% / 4.89%
   * - Static IR drop, sign-off workload (top / partition)
     - 0.247% / 0.035%
     - 0.257% / 0.037%
   * - Partition utilization (sign-off)
     - 51.8%
     - 51.4%

The gating checks are timed in every mode at both corners by sign-off's ``slack`` check and by the flat timing, and none is the worst end of any mode after routing.
Hold at the fast corner in flat timing is +0.066 ns, at ``scan_out[0]`` in the functional and capture modes, where the scan ports keep a nominal budget.

IR drop in each window, at 1.0 times the peak for each level and summed at 1.25 times (``make ir-windows``):

.. code-block:: text

   window rail   chip_mw   bank_mw  top_raw  top_pct  at_bank bank_pct  sum_pct verdict
   func   VDD      57.33     11.42    0.331    0.503    0.289    0.046    0.418 PASS
   func   VSS      57.33     11.42    0.354    0.537    0.305    0.026    0.415 PASS
   sweep  VDD      50.15      9.53    0.307    0.533    0.325    0.055    0.475 PASS
   sweep  VSS      50.15      9.53    0.330    0.572    0.328    0.032    0.450 PASS
   shift  VDD      86.98     12.65    0.384    0.384    0.314    0.026    0.424 PASS
   shift  VSS      86.98     12.65    0.427    0.427    0.294    0.023    0.396 PASS
   peak power 86.98 mW (chip), 12.65 mW (one partition)

Release 1.1 read 70.60 mW (functional), 65.18 mW (sweep) and 87.45 mW (shift).
Gating lowered the functional windows by 19% and 23% and shift by 0.5%, since ``scan_en`` opens every gate in shift, so shift stays the peak and decides IR.
The worst drop is now 0.572% for the top at the peak (sweep window, VSS), against 0.464% before, because each window's drop is scaled to the peak, and the sweep window's power now lies further below the peak.
It stays well inside the top's 1.3%, and the sum at 1.25 times is 0.475% at most against 2%.

What did not work
-----------------

The first gated top's global routing ended with 10 routing-cell edges over their adjusted capacity by 11 tracks, in one column east of the channel line at the die's centre, where release 1.1 ended clean.
Three attempts did not clear it without breaking another rule, and a fourth, a density limit over the line's crossing of the band, did: the release's top routes globally with no overflow (``runs/gated-top-routing-overflow.rst``).
That change moved the top's figures a little from the first gated layout's (own power 12.47 to 12.84 mW, setup +0.754 to +0.894 ns, hold +0.050 to +0.075 ns), and left the partition as it was.

The first configuration of the top's own-logic goal named the formula as the goal's figure, so sign-off measured no such figure and failed its goal check in the first clean run, whose every other check passed.
The goal now has a name and gives the formula as its value.
