First synthesis and the number of ray engines
=============================================

The first synthesis of the full RTL counted the logic cells of both levels, without buffers, delay cells and ties, at the slow corner with ``make counts`` (netlists under ``build/synth/``).
The partition was synthesized once and the top, with the partition as a black box, once for each allowed number of ray engines.

.. list-table::
   :header-rows: 1

   * - ``RAY_ENGINES``
     - Top
     - ``voxel_bank``
     - Total (top + 4 banks)
   * - 2
     - 15,265
     - 5,139
     - 35,821
   * - 3
     - 17,029
     - 5,139
     - 37,585
   * - 4
     - 18,696
     - 5,139
     - 39,252

The statement of work sets the number of engines to the value that brings the total nearest 77,000 cells.
Every value falls far short, and four engines comes nearest, so ``RAY_ENGINES`` stays at 4 and the throughput goal stays at 9 cycles per detection.
No logic was added to approach the estimate.

The estimate was 15,000 cells per partition and 17,000 of the top's own.
The partition comes to a third of its estimate, because each lane is a narrow pipeline around its SRAM and the sweep shares one scorer.
The top comes to about its estimate, with ingress at about 7,600 cells against 4,000 and the crossbar at about 600 against 1,500.
The planned size is therefore about 39,000 cells in total, 5,100 per partition and 18,700 of the top's own, and the partition's outline follows from its real cell area (see the floorplan section of the specification).

The locked limits plan 30,000 cells for the partition and 34,000 for the top, against which the sign-off check allows 1.5 times as many; both levels are well inside that.

An ingress that worked on the three axes in parallel came to 14,636 cells, so ingress now takes one axis per cycle and hands out at most one detection every three cycles, which still exceeds what four engines need.
