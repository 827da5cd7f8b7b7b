Derivative top layout
=====================

The first layouts of ``snook_cp_1k`` were built on the partition of ``runs/derivative-partition-floorplan.rst`` with ``make VARIANT=1k THREADS=4 FLOW_THREADS=4``, from the derivative's first synthesis (18,415 logic cells and 388 buffers, met at 8.70 ns by synthesis's estimate with 0.16 ns to spare).
The die is 3554.88 um square from the partition's LEF, with the ingress SRAM at the band's west end and the merge's SRAMs at its east end (the specification's derivative section).
Each whole top run took about 2.5 minutes and repeated exactly.

Worst ends at the first placement
---------------------------------

The ends of the first placement (slow corner, ideal clocks) were grouped by unit with ``scripts/worst_ends.py``.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack
     - Cause and action
   * - ``rst_n`` to the chain registers' resets (8 ends)
     - +0.038 ns
     - The raw reset crosses the die; the reset branch after the tree takes it, as in release 3.0
   * - Ingress SRAM read, ``A_DOUT`` to ``read_word`` (25 ends)
     - +0.315 ns
     - The 1024-word macro's clock-to-data; the read clock's late branch covers it

No end was negative.

Hold behind the partitions
--------------------------

Release 3.0's final top had 183 hold buffers behind the partitions' outputs into the output merge, because the top's registers arrived later after global routing than the tree had planned.
The derivative's die makes the trunks longer still, and the same method gave 221.
The derivative's top now prices the clock trunks on the layers that they are routed on before the tree (estimate 0.871 ns for the top tree, 0.865 ns routed), routes the layout globally after the tree, and delays each partition's functional clock leg by up to two kept delay cells until its hold margins into and out of it are about even, before the repairs run on the routes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers behind partition outputs
     - All hold buffers, share of cell area
   * - Release 3.0 (commit e6eef08)
     - 183 (61, 58, 42, 22 by bank)
     - 1.65%
   * - Derivative, release 3.0's method
     - 221
     -
   * - Derivative, tree on the routes
     - 38 (bank 0)
     - 401 cells, 1.05%

Flat timing against sign-off
----------------------------

Release 3.0's flat timing read a hold of +0.001 ns at ``u_pass_bus.stage_west[71]``, where the top's own sign-off read +0.070 ns.
Both take the port delays from the mean clock arrival at the registers, but the flat run links the partitions as netlists, so their registers entered the mean, and the reference fell on a late read register inside ``u_bank0`` (0.859 ns at the fast corner), where sign-off took ``u_pass_bus.stage_west[77]`` (0.933 ns).
``scripts/flat_timing.tcl`` now takes each clock's reference pin from sign-off's constraints of the same mode and corner, and fails if they are missing (seen).

.. list-table::
   :header-rows: 1

   * - Run
     - ``stage_west[71]`` hold
     - Worst hold
   * - Release 3.0's flat timing, before
     - +0.001 ns
     - +0.001 ns
   * - Release 3.0's flat timing, reference from sign-off
     - +0.074 ns
     - +0.070 ns
   * - Release 3.0's top sign-off
     - +0.073 ns
     - +0.070 ns
   * - Derivative, flat and sign-off
     -
     - +0.082 ns flat, +0.081 ns sign-off

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off ``slack``, ``electrical``, ``clocks``
     - PASS; setup +0.462 ns (ingress SRAM read) in func and capture, +1.781 ns in shift; hold +0.081 ns (``pass_in`` to ``stage_west``), +0.094 ns in shift
   * - Stagger on sign-off's parasitics
     - Steps 1.091, 1.055, 1.027 and 1.055 ns at the fast corner, window 9.929 ns at the slow corner; routed trims none, ``buf_1``, ``dlygate4sd1_1`` and ``buf_1``, none
   * - Global route
     - 6 gcell edges over the adjusted capacity (GRT-9010), with free tracks left and none over the real tracks, where the channel line meets the band (x 1749.6 to 1756.8); release 3.0's method left the same 6 on this die
   * - Detailed route
     - 0 violations
   * - ``flow-check-top``, ``read-clock-check-top``
     - 34 checks pass; read registers +0.09 to +0.345 ns late
   * - Flat timing
     - Setup +0.461 ns, hold +0.082 ns

The layout is sensitive to small changes.
Starting the routed trims from other values, or another channel-line margin, gave stagger windows of 10.18 to 10.27 ns or 700 to 950 hold buffers at global route, because the routed delay of the 1 to 1.9 mm clock trunks from the south-channel muxes moved by up to 0.3 ns between global routes.
Repeaters at fixed places along the channel trunks, or the muxes and stagger lines at the channel's north end, would make the window robust; neither was tried in this release.
