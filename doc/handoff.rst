Integration hand-off
====================

Snook-CP goes to chip integration as one folder, which ``make handoff`` writes from the final layouts of both levels: the partition ``voxel_bank`` and the top ``snook_cp`` with its four copies.
The folder holds the layout, abstract, timing, netlist, parasitics and constraints of each level, the scan chains, the shift stagger and the IR drop reports, with a manifest that gives the size and SHA-256 of every file.
The manifest's header names the release and the commit that built it.

``make handoff`` builds the main line's release, release 4.0, as two folders, one a design, each with its own manifest naming the release and the commit.
``build/handoff`` holds ``snook_cp`` and ``voxel_bank``, laid out once at the 130 MHz grade, with their GDS, netlists, parasitics, timing models, LEF, the IR reports at the grade's power and the spare list.
Their timing models serve both grades, because a Liberty view holds no period, and the constraints of each level and mode come twice: ``LEVEL.MODE.sdc`` at the grade's 7.69 ns and ``LEVEL.MODE.mission.sdc``, which sets ``clk_period`` to 8.70 ns before the same constraints.
``build/handoff_1k`` holds the derivative with 1024-word memories, ``snook_cp_1k`` and ``voxel_bank_1k``, with the same kinds of files under the derivative's own names, at its one period of 8.70 ns; its constraints are whole files that set ``clk_period`` and the core path ``u_core.`` before the shared constraints.
``make VARIANT=1k handoff-design`` builds the derivative's folder alone, ``make handoff-design`` release 3.0's design alone, and ``make handoff-check`` checks both folders against their manifests.
The hand-offs of earlier releases come from their own commits.
``make release-3.0`` checks commit e6eef08 out into ``build/releases/3.0`` and rebuilds its layouts, and that commit's own ``make signoff`` and ``make handoff``, run in the worktree, then build release 3.0's hand-off as its README describes (``make release-1.0`` to ``release-2.2`` for the others).
Nothing in these folders is committed.

Building the hand-off
---------------------

Build and sign off the layouts first, then run the hand-off:

.. code-block:: sh

   make signoff
   make handoff

``make signoff`` builds both levels, the partition's views and the project's own checks, among them ``make ir-windows``.
``make handoff`` writes the top's views (``make snook_cp.views``) before it gathers the files, unless you name another folder for them.
The hand-off checks every input before it starts and stops with the name of each missing file and the target that writes it.
It also stops if the partition's copies of its constraints differ from those under ``constraints/voxel_bank``, which sign-off reads.

Each input is a make variable, and ``HANDOFF_DIR`` names the folder, so you can build the hand-off from any set of layouts:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``HANDOFF_BANK_RESULTS``
     - The partition's flow results (``make voxel_bank.final``)
   * - ``HANDOFF_BANK_VIEWS``
     - ``build/flow/voxel_bank/abstract`` (``make voxel_bank.abstract``)
   * - ``HANDOFF_TOP_RESULTS``
     - The top's flow results (``make snook_cp.final``)
   * - ``HANDOFF_TOP_VIEWS``
     - ``build/flow/snook_cp/views`` (``make snook_cp.views``)
   * - ``HANDOFF_BANK_CHAINS``, ``HANDOFF_TOP_CHAINS``
     - ``build/flow/LEVEL/scan/LEVEL.chains`` (the flow's scan stitching)
   * - ``HANDOFF_IR_DIR``
     - ``build/checks2/ir_windows`` (``make ir-windows``)

For example, to build it from a saved copy of the layouts in ``$SAVED`` into ``build/h_handoff``:

.. code-block:: sh

   make handoff HANDOFF_DIR=$PWD/build/h_handoff \
     HANDOFF_BANK_RESULTS=$SAVED/voxel_bank HANDOFF_BANK_VIEWS=$SAVED/voxel_bank_abstract \
     HANDOFF_TOP_RESULTS=$SAVED/snook_cp HANDOFF_TOP_VIEWS=$SAVED/snook_cp/views \
     HANDOFF_BANK_CHAINS=$SAVED/scan/voxel_bank.chains HANDOFF_TOP_CHAINS=$SAVED/scan/snook_cp.chains \
     HANDOFF_IR_DIR=$SAVED/ir_windows

The views that the flow does not write (the top's timing models and abstract, its typical parasitics and the partition's netlist with physical cells) go into ``HANDOFF_DIR`` with ``_work`` appended, and are written again only when an input changes.
Every session uses ``THREADS`` threads, 4 unless you set it.
The hand-off is gathered in ``HANDOFF_DIR`` with ``.partial`` appended and takes its name only when it is complete, so a failed run leaves no hand-off behind, only the partial folder to inspect.

Files
-----

Every level has a folder of its own.

.. list-table::
   :header-rows: 1

   * - File in ``voxel_bank/`` and ``snook_cp/``
     - Content
   * - ``LEVEL.gds``
     - Final layout. The top's GDS contains the partition's own GDS in each copy.
   * - ``LEVEL.lef``
     - Abstract of the level as a block, with its signal and supply pins
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing model of the level as a block at each corner
   * - ``LEVEL.v``
     - Final netlist without physical cells (fill, decap, tap and antenna diodes)
   * - ``LEVEL_physical.v``
     - Final netlist with every cell
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Parasitics of each extraction corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.capture.sdc``
     - Constraints of each mode at the 130 MHz grade, exactly as sign-off reads them
   * - ``LEVEL.func.mission.sdc``, ``LEVEL.shift.mission.sdc``, ``LEVEL.capture.mission.sdc``
     - The same constraints with ``clk_period`` set to the mission's 8.70 ns first, as the mission's sign-off sets it
   * - ``LEVEL.scandef``
     - Scan chains as a DEF ``SCANCHAINS`` section
   * - ``LEVEL_chains.txt``
     - Scan chains as a table, register by register

Each timing model is written in a session that loads only its own corner's libraries (and, for the top, the partition's view of that corner), from the level's layout constraints without ``set_driving_cell``, so that it carries its corner's clock-to-output and no port driver.
The models carry arcs of ``clk``, ``ring_clk`` and ``scan_clk``.
The model writer leaves out path exceptions with ``-through`` or ``-to`` points, so the top's models may be tighter than the block on those paths; time the chip with the netlist and parasitics where that matters.
The slow and fast parasitics are the nominal extraction with its capacitance scaled, as the Snook-CP specification describes in section Partition clock tree and routing.
The constraints source the sign-off command's script ``/opt/signoff/sdc.tcl``, which counts port delays from the mean register clock arrival, so you must read them where that script is installed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``stagger/stagger.txt``
     - Generated clocks of the shift groups, measured steps at both corners, and the rule for ``scan_en``
   * - ``stagger/stagger_fast.log``, ``stagger/stagger_slow.log``
     - The stagger measurement of each corner
   * - ``ir/summary.txt``
     - Drop of each window and rail, scaled to the peak, with both levels' drops added at 1.25 times the peak
   * - ``ir/worst_points_all.txt``
     - Worst drop of each window, level and rail with its instance and location, from the check's session logs
   * - ``ir/WINDOW/LEVEL/vdd.csv``, ``vss.csv``
     - Drop maps: the voltage at every instance's supply pin
   * - ``ir/``, the rest
     - Every other file that the IR check left, its pictures and session logs included
   * - ``spares.txt``
     - Every spare cell of both levels that no ECO uses: level, instance, cell, placement origin in um and orientation
   * - ``manifest.txt``
     - Size and SHA-256 of every other file, with the commit and input folders in its header

The IR folder is copied whole, so that files the check adds later come along, except for the activity dumps (``*.saif``, ``*.vcd`` and ``*.fst``) that it reads and the grid's segment currents (``*_current.csv``), which ``feed_currents.txt`` sums at each feed point.
The windows are the functional workload's steady stream, the frame-end sweep and scan shift.
The budgets are those of the integration notes, section Supply.

Scan chains
-----------

Chains 0 to 3 of the top hold the top's own registers, and chain 4k + 4 + j holds lane j of copy ``u_bankk``, between the top's head and tail registers and behind a lockup latch, as the specification describes in section Scan.
The table of each level starts with one row per chain:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``, ``scan_in``, ``scan_out``
     - Chain number and its ports
   * - ``registers``
     - Length of the chain in shift cycles. Lockup latches hold no bit.
   * - ``group``
     - Shift clock group of the chain's registers (``scan_clk_top`` or ``scan_clk_bankk``). In the partition it is ``clk``.
   * - ``head register``, ``tail register``
     - First and last register of the chain
   * - ``lockup latches``
     - Lockup latches in the chain

The order of each chain follows, one line per register or latch from ``scan_in`` to ``scan_out``, with the group and cell of each.
A partition's chain is written out in full inside the top's chain, with its registers named ``u_bankk/NAME``, so that you can follow every bit of the top from its ports.
Names are written as in DEF, with escaped brackets.

In the DEF section, ``+ PARTITION`` names the chain's group and ``MAXBITS`` its length, and every element gives its ``BITS``: 1 for a register, 0 for a lockup latch and the length of the partition's chain for a partition copy.
The top's DEF keeps each partition copy as one element, so that it matches the components of the top's own DEF.

The hand-off traces each chain in the final layout, from its ``scan_out`` port back through buffers to its ``scan_in`` port, and requires every scan register and lockup latch to lie on a chain.
It then holds the flow's chain file to that order and stops if they differ, because the file and the layout then come from different runs.
The cells in the table are those of the final layout, since repair resizes some registers after stitching.

Shift stagger
-------------

``stagger/stagger.txt`` lists the five generated clocks of ``snook_cp.shift.sdc`` with their pins, then each group's mean register clock arrival and the step from one group to the next at the fast and slow corners, as ``scripts/stagger_spacing.tcl`` measures them on the final layout and its parasitics.
``make snook_cp.stagger`` runs the same measurement.
A step that misses its limit does not stop the hand-off, and the table shows it as ``FAIL``.
The table ends with the test controller's rule for ``scan_en`` from the Snook-CP interface, section Test mode.

Checking the manifest
---------------------

When you receive the folder, check it against its manifest:

.. code-block:: sh

   make handoff-check HANDOFF_CHECK_DIR=/path/to/your/copy

The check passes only if every listed file is present with its size and SHA-256, and no other file is present.
Otherwise it names each file that differs and fails:

.. code-block:: text

   handoff:   SHA-256 of voxel_bank/voxel_bank.gds differs from the manifest
   handoff: FAIL 1 of 69 files in /path/to/your/copy do not match manifest.txt

Without the project you can check the sums alone:

.. code-block:: sh

   awk '!/^#/ {print $2 "  " $3}' manifest.txt | sha256sum -c
