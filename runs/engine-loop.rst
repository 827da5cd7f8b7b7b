Ray engine step loop at 7.69 ns
===============================

The engine's step ran from ``x_term`` through the 37-bit term compares to ``x_first``, into the axis gates' enables (``take | (step & x_first)``), and joined the crossbar's accept through ``advance = ~out_valid | upd_accept``.
In release 2.0 its gating checks were the worst ends after the tree at +0.319 ns at 8.70 ns, which is -0.69 ns at 7.69 ns before repair, and a pipeline stage inside the loop would halve the walk rate.

Change
------

Each engine now writes its updates into a two-entry output buffer, and ``advance`` is ``~spare_valid``, a register, so the crossbar's accept no longer reaches the engine's take, step or gate enables in the same cycle.
The three term compares are registers computed one step ahead: a take loads them from the ray's products, and a step loads the two of the stepping axis from its stepped sum.
The axis choice and every axis gate's enable then read only registers and the step counts.
The gates' enables are unchanged in form and remain exactly the load conditions of their registers, and the new spare entry has its own gate, enabled by its load condition.
The RTL is ``rtl/ray_engine.v``, and the specification's section on the ray engine gives the buffer, the compares and the pipeline table.

Figures
-------

Synthesis figures are those of the top's synthesis at 7.69 ns before the late derate of ``tools/synth.tcl`` was added; the engine paths under "ideal clocks" are the synthesis report's, with no layout estimate.
Layout figures are the sign-off's of ``snook_cp_130`` on the layout of commit 86200c4, built at 8 threads in the working tree (``--only slack,clocks,electrical``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 engine
     - Release 3.0 engine
   * - Cells and area at synthesis, whole top
     - 16,853 cells, 780,416 um²
     - 18,672 cells, 798,650 um² (+2.3%)
   * - Synthesis estimate at 7.69 ns
     - 0.11 ns to spare
     - 0.12 ns to spare
   * - Worst engine path, ideal clocks
     - -0.766 ns
     - -0.437 ns
   * - Worst axis gate enable, ideal clocks
     - 0.823 ns, through the compares
     - 3.19 ns, from ``spare_valid``
   * - Crossbar accept to an engine register, ideal clocks
     - 0.281 ns
     - 1.314 ns
   * - Worst engine end at 7.69 ns, sign-off
     - +0.475 ns (first layout at 7.69 ns, ``x_term`` to ``out_addr``)
     - +0.667 ns (``x_term`` to ``x_not_above_z``)
   * - Worst axis gate enable at 7.69 ns, sign-off
     - Not recorded
     - +2.642 ns (``u_z_gate`` of engine 3, from ``spare_valid``)
   * - ``workload`` cycles per detection
     - 9.00
     - 9.00

Verification
------------

The top bench's twelve runs pass with the new engine, and ``workload`` stays at 9.00 cycles per detection.
A simulation of the release 2.2 engine and the new one on the same 7,000 random rays, with 0 to 90% of the updates refused, gave the same accepted update streams and the same ``idle``; it was a probe and is not part of the project.
``tb/ray_engine_walk_tb.sv`` checks one engine's every accepted update against a walk model written from the interface's walk rule, under backpressure from 0 to 95% refusal, and sign-off runs it as an extra bench.
The sign-off's mutants are drawn in the flattened top and only the top bench sees them, so two engine mutants that change a walk's step order survived the top bench; the record of mutant survivors gives the outcome.

What failed on the way
----------------------

* A two-entry buffer with read and write pointers put its read mux in the crossbar's credit path (0.58 ns at synthesis), and its entries' gate enables took in the compares again.
* Stepped sums kept as registers one step ahead met timing for about 51,000 um² more, 6.5% of the top.
* Compares written as three-row sums were larger and slower.
