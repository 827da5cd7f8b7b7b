Mutant survivors at both levels
===============================

The mutant check passed at both levels, but four mutants survived it.
Two were in the partition and two in the top's clock selection:

.. code-block:: text

   note: survivor 4 (all): rtl/reset_sync.v:13: u_reset_sync.stage2 is never reset
   note: survivor 90 (control): rtl/rmw_lane.v:49: g_lane[1].u_lane.modify_valid is never reset
   note: survivor 13 (all): rtl/test_clocking.v:46: u_test_clocking.u_mux_ring.test_clk inverted at pin clk_in of u_test_clocking.u_line_bank0
   note: survivor 15 (all): rtl/clock_mux.v:9: u_test_clocking.u_mux_bank0.functional_clk inverted at pin A0 of u_test_clocking.u_mux_bank1.u_cell

The RTL and the draw were left as they are, and the partition's bench has a new run, ``reset_outputs``.

Partition reset run
-------------------

The interface description (section Resets) and the specification (sections Partition interface and Clocks, modes and resets) state that the reset is asserted asynchronously, that credit counters reset to 0, and that a bank returns its update credits only once its post-reset clear has ended.
So while the reset acts, the bank holds no output credit and may offer no record, and it returns no update credit.
The earlier runs asserted every reset on a falling edge and did not look at the outputs until the release.

The new run asserts the reset between two edges in a cycle that offers a record (``out_valid`` at 1) or returns an update credit (``upd_credit`` at 1).
It does this eight times, at 1/16, 3/16, 5/16 and 7/16 of a period after the falling edge, and holds the reset for one to four cycles.
It checks that both outputs are 0 a thirty-second of a period after the assertion, in every cycle of the reset and in the two cycles after the release in which the synchronizer still holds the bank.
It then repeats the post-reset checks of the ``reset`` run: the clear, the first update credit, no record from the clear, and a frame of updates.
The seven existing runs are unchanged, and their logs match those of the previous bench byte for byte.

With the second synchronizer stage not reset, the bank leaves its outputs as they were until the next rising edge.
A copy of ``reset_sync`` without that reset fails the new run on every assertion, and so does mutant 4 in the check:

.. code-block:: text

   3869: reset asserted 1/16 of a period after the falling edge, upd_credit 0 out_valid 1
   ERROR cycle 3869: upd_credit 0 and out_valid 1 just after the reset was asserted, both must be 0
   8736: reset asserted 7/16 of a period after the falling edge, upd_credit 1 out_valid 0
   ERROR cycle 8736: upd_credit 1 and out_valid 0 just after the reset was asserted, both must be 0
   ...
   8 errors

Mutant 90 still survives, and no test at the ports can catch it.
Without its reset, lane 1's ``modify_valid`` keeps its value only from the assertion to the next edge, where it takes ``read_valid``, which is already 0.
Every register that reads it is either reset itself or rewritten before it is used again (``write_data`` and ``write_word``).
In capture mode a reset pulse shorter than a cycle lets the interrupted operation write its word once more, but the clear that follows writes that word to zero four or more cycles later.
A copy of ``rmw_lane`` with ``modify_valid`` not reset in every lane gave the same port values as the RTL in every cycle of a 97,397-cycle scratch run.
That run had twelve functional resets, six capture-mode resets and six capture-mode pulses shorter than a cycle, each asserted while lane 1's ``modify_valid`` was 1.
This is redundant reset logic, which the bars allow for.

Top-level survivors
-------------------

No test was added at the top, and its bench already has the twelve runs that the check allows.

Mutant 15 clocks bank 1 on the falling edge of ``clk``.
Because every partition port is registered, the bank still works, only half a cycle ahead of the others, and the bench passes.
A copy of ``test_clocking`` with this inversion was run through all twelve top runs, and the port values of each run were compared cycle by cycle with the RTL.
The differences are only the cycle in which bank 1's records leave the block, often one earlier, and their order among other banks' records.
In ``backpressure`` the cycles in which ``det_tready`` falls while the output buffer is full also moved, and so did the bench's later ring commands, which wait for the core.
The interface description leaves all of these free.
Its section Frames and the sweep makes the interleaving of banks free and gives the sweep as 2,048 cycles or longer.
It states no cycle count from a marker to the frame's first record or to its ``pnt_tlast`` record.
The exact latencies it states (``pass_out``, the ring and the reset release) do not pass through a bank, and the banks' credits do not reach a port.

Mutant 13 inverts ``scan_clk`` into the first stagger line, which only the bank clock muxes select, and only in shift.
In shift the RTL has no chains, and ``scan_out`` is held at 0 until scan insertion (interface description, section Ports), so no port shows the bank groups' shift clock.
The scan shift simulation on the layout netlists is where the stagger is seen.

Results
-------

The runs before were at commit e48f33d and those after at 041c7d0 with the working-tree bench changes.
The RTL, benches and design descriptions are the same in both commits.
The bars are 85% of all mutants and 70% of those in control logic.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``voxel_bank`` mutants, all
     - 29 of 30 caught (96.7%)
     - 30 of 30 caught (100%)
   * - ``voxel_bank`` mutants, control
     - 19 of 20 caught (95%)
     - 19 of 20 caught (95%)
   * - ``voxel_bank`` survivors
     - 4, 90
     - 90
   * - ``snook_cp`` mutants, all
     - 28 of 30 caught (93.3%)
     - 28 of 30 caught (93.3%)
   * - ``snook_cp`` mutants, control
     - 20 of 20 caught (100%)
     - 20 of 20 caught (100%)
   * - ``snook_cp`` survivors
     - 13, 15
     - 13, 15

The figures after came from these commands:

.. code-block:: text

   signoff run signoff/voxel_bank.toml --only design,bench -j 4 --out build/h_mutants/vb_bench   (pass, 14 and 11 items)
   signoff run signoff/voxel_bank.toml --only coverage -j 4 --out build/h_mutants/vb_cov         (pass)
   signoff run signoff/voxel_bank.toml --only mutants -j 4 --out build/h_mutants/vb1
   signoff run signoff/snook_cp.toml --only mutants -j 4 --out build/h_mutants/sc1

The runs before used the same mutant commands with ``--out build/h_mutants/vb0`` and ``build/h_mutants/sc0``.
The partition's eight runs also pass in the simulator, through the script behind ``make bench`` with ``build/h_mutants/bench_vb`` as its output folder.

What failed or was not checked
------------------------------

In the first version of the new run, one reset was asserted in the same time step as the falling edge.
It passed on the RTL in the simulator and in Verilator, but failed in the mutant check with no mutant on.
On the check's netlist, ``out_valid`` did not take that reset, although ``upd_credit`` took a reset placed the same way.
The run now asserts the reset at least 1/16 of a period after the edge, and this scheduling effect was not looked into further.

The gate-level simulation of the new run was not performed, because the layouts were being rebuilt.
The scan shift simulation was not run with mutant 13 in place.
Whether static timing flags mutant 15 was not checked.

Release 1.1
-----------

The ECO configurations draw their mutants from the patched copy, and the release run of both (commit 6d46904) left the same three survivors as release 1.0: 90 in the partition (30 of 30 caught, control 19 of 20) and 13 and 15 at the top (28 of 30, control 20 of 20).
The reasons above hold for them, since the patches change none of those lines.
On the first patched cases the top also left ``u_bank3.w_exposure[7]`` stuck at 0 alive, because the large exposure weight then decided no voxel of bank 3; the ``thresholds`` case now has such a voxel in every bank, and the mutant is caught (``runs/eco-two-hits.rst``).

Release 2.0
-----------

The gated RTL moves the draw, since the draw comes from each expression's own text.
The first clean ``make signoff`` of the gated design (commit 8ec5c22, 8 threads) left five survivors, with both levels' checks passing their bars (partition 29 of 30, control 18 of 20; top 28 of 30, control 20 of 20):

.. code-block:: text

   note: survivor 16 (all): rtl/rmw_lane.v:211: g_lane[3].u_lane.history_2[15] stuck at 0 (Yosys's $dff, pin Q, bit 15 of 32)
   note: survivor 90 (control): rtl/rmw_lane.v:50: g_lane[1].u_lane.modify_valid is never reset
   note: survivor 105 (control): rtl/frame_sweep.v:72: bit 0 of a constant inverted in 'if (advance && final_step) begin', in the logic of u_frame_sweep.drain_count (Yosys's $mux, pin B, bit 0 of 2)
   note: survivor 13 (all): rtl/test_clocking.v:46: u_test_clocking.u_mux_ring.test_clk inverted at pin clk_in of u_test_clocking.u_line_bank0
   note: survivor 14 (all): rtl/clock_mux.v:9: u_test_clocking.u_mux_bank0.test_clk stuck at 1 at pin A1 of u_test_clocking.u_mux_bank0.u_cell

The benches of release 1.1 are locked, so a survivor that a port can show gets a bench of its own, listed as an extra bench in the level's configuration.
An extra bench counts for the mutant check but not at a release, where the design's own bench alone binds.

Mutant 16 drops bit 15 of the exposure count in lane 3's second history word.
That bit is 1 only once a voxel has 32,768 exposures or more, and the word is read only when an operation forwards from the one three ahead on the same word, which the locked cases never combine.
``tb/voxel_bank_forward_tb.sv`` (run ``forward_high``) issues same-word operations one, two and three cycles apart in every lane, so that each forwards equally from ``write_data``, ``history_1`` and ``history_2``, past 32,768 exposures and near saturation of both counts.
Its weights and threshold put one voxel of each lane exactly on the threshold and its neighbour one exposure below, so a lost or extra exposure moves a record, and its own model checks every record of both frames.
It fails with the mutant and with the same fault planted by hand in each lane's ``history_2``, in lane 3's ``history_1``, ``write_data`` and ``read_data``, and it passes on the RTL.
With it, the partition's check caught 30 of 30 (control 18 of 20), from ``signoff run signoff/voxel_bank.toml -j 4 --only design,bench,mutants``.
The clean ``make signoff`` of release 2.0 (commit 7964297), whose configuration lists it, gave the same 30 of 30; at a release the locked bench alone binds, with 29 of 30.

Mutant 90 is the one that release 1.0 left, for the reason above.

Mutant 105 starts the sweep's drain count at 3 instead of 2, so the bank waits one cycle longer after its last sweep operation before it takes updates again and ends its clear.
Every value at the ports stays as it was, and only the cycle in which updates resume moves, which the interface description leaves free (the sweep takes 2,048 cycles or longer).
No bench was added for it, since no port rule tells the two apart.

Mutants 13 and 14 change the scan clock paths inside ``test_clocking``: the ring's test clock inverted into bank 0's stagger line, and bank 0's mux taking a constant 1 as its test clock.
Both act only with ``scan_mode`` and ``scan_en`` at 1, where the RTL has no chains, so the RTL benches cannot see them, as with mutants 13 and 15 of release 1.0.
The scan shift simulation runs every chain on the layouts, but it was not run with either mutant in place.

Release 3.0
-----------

The engine's output buffer and compares one step ahead, and the reset synchronizers' kept bypass, changed the RTL and so the draw.
Before the new benches the top's check left two engine mutants that change a walk's step order, and the partition's one mutant of the bypass (the first two in words, the third as the check printed it):

* survivor 21 (all): in ``g_engine[0]``, bit 19 of ``x_product`` stuck at 0 in the stepped x sum ``x_stepped``;
* survivor 96 (all): in ``g_engine[1]``, the load ``x_term <= y_stepped`` stuck at 1;
* ``survivor 4 (all): rtl/reset_mux.v:9: u_reset_sync.u_bypass.select_test stuck at 0 at pin S of u_reset_sync.u_bypass.u_cell``.

Mutants 21 and 96 change which voxels a walk passes through in some walks, and the locked cases never made one exposure more or less show in the point records, nor reached walk products past 438,864, so bit 19 was never 1.
The case ``walk_order`` behind ``walks`` (``scripts/gen_cases_3_0.py``) puts a voxel on each side of the threshold at a marked step of every probe walk and reaches products of 898,789,012, and both mutants fail it in its third frame.
A copy of the engine with bit 19 dropped from ``x_stepped`` by hand fails the ``walks`` run in ``walk_order`` and passes the eleven others.

Mutant 4 ties the bypass's select to the functional reset, so the test mode's direct reset is lost, which no bench looked at since none ran with ``scan_mode`` at 1.
``tb/voxel_bank_test_reset_tb.sv`` (run ``bypass``) releases the partition's reset in both modes with the clock held, and requires the first update credit and the end of the post-reset sweep exactly two edges earlier in test mode (2,053 and 2,052 edges after the release against 2,055 and 2,054).
It fails with the mutant and with a copy of ``reset_mux`` whose select is tied to 0 by hand.

The clean ``make signoff`` of commit c1a00ae then left these survivors, with every check passing its bar (partition 30 of 30 with its extra benches and 28 of 30 by its own bench alone, control 18 of 20; top 28 of 30, control 20 of 20):

.. code-block:: text

   note: survivor 90 (control): rtl/rmw_lane.v:50: g_lane[1].u_lane.modify_valid is never reset
   note: survivor 105 (control): rtl/frame_sweep.v:72: bit 0 of a constant inverted in 'if (advance && final_step) begin', in the logic of u_frame_sweep.drain_count (Yosys's $mux, pin B, bit 0 of 2)
   note: survivor 12 (all): rtl/test_clocking.v:46: u_test_clocking.u_mux_ring.test_clk inverted at pin clk_in of u_test_clocking.u_line_bank0
   note: survivor 13 (all): rtl/clock_mux.v:9: u_test_clocking.u_mux_bank0.test_clk stuck at 1 at pin A1 of u_test_clocking.u_mux_bank0.u_cell

Mutants 90 and 105 are those of the releases before, for the reasons above.
Mutants 12 and 13 are the scan clock mutants numbered 13 and 14 before, which act only in shift; the scan shift simulation was not run with either in place.
The engine's walk bench (``tb/ray_engine_walk_tb.sv``) instantiates the engine alone, so the mutants of the flattened top never reach it; it checks every update of one engine against the walk rule under backpressure and failed on each of the twelve engine mutants of the draw applied by hand.

Release 4.0
-----------

The derivative adds the configurations ``voxel_bank_1k`` and ``snook_cp_1k``, which draw their own mutants from the same RTL at 32 rows in y.
The RTL, the draws and release 3.0's case files were left as they are.
The runs before the new case, on commit 85434c5's RTL and benches, left these survivors:

.. list-table::
   :header-rows: 1

   * - Configuration
     - All
     - Control
     - Survivors
   * - ``voxel_bank``
     - 30 of 30 (28 by its own bench)
     - 18 of 20
     - 90, 105
   * - ``snook_cp``
     - 28 of 30
     - 20 of 20
     - 13, 24
   * - ``voxel_bank_1k``
     - 28 of 30 (27 by its own bench)
     - 20 of 20 (19 by its own bench)
     - 12, 13
   * - ``snook_cp_1k``
     - 26 of 30
     - 19 of 20
     - 7, 13, 15, 22, 91

Of these only mutant 24 of ``snook_cp`` changes what the ports show, and a new case catches it.
The others change nothing at any port in any cycle, for the reasons given further down.

Mutant 24 drops the reset of bank 2's ``initial_credits``, the count of the eight update credits that a bank returns, one per cycle, once its post-reset clear has ended.
A core reset within those eight cycles then leaves the count, less one for each edge that the reset holds the bank, to be returned during the next clear on top of the eight that follow it.
The crossbar then holds up to 14 credits against the FIFO's eight entries, and while a sweep holds the FIFO the entries past the eighth overwrite the oldest, so some updates are lost and others are applied twice.
The specification (section Partition interface) has a bank return exactly eight update credits after its post-reset clear, but no run had reset the block in the cycles right after a clear.

The case ``reset_credits``, which the case generator writes for both grids, asserts four pairs of core reset pulses, the second 2,054, 2,056, 2,058 and 2,060 cycles after the first (4,102 to 4,108 in the derivative).
In the RTL the first lands as the clear ends, with all eight credits still to come, and the others with six, four and two.
An empty frame and four frames of hits follow each pair.
Every hit is on the grid's top layer, whose walks leave the grid at their first step, so each detection makes a single update.
Each frame hits its 64 voxels twice and starts with 16 of one bank, so that this bank's FIFO fills behind the previous sweep before any other bank stalls the engines.
A lost first hit then drops a point, and a repeated one shows three hits.
The case runs as an extra bench of the top in the configurations of both designs, in about 2 s.

The check's run of mutant 24 fails in the frames after the first pair:

.. code-block:: text

   [cycle 4991] line 35: core reset for 0 cycle(s), frame 2 lost
   ERROR at 126578.9 ns, cycle 14549: frame 6: unexpected record 00030a0f090f0800 (x 2048, y 2319, z 2575, hits 3) (last 0) after 7 of 64 expected records
   BENCH FAIL: 1 error(s) in case reset_credits

With every error printed it fails 16 times in the first three pairs and passes the fourth, where the two edges of the reset use up the two credits left.
A copy of the RTL with the count not reset in bank 2 alone fails the derivative's case in the same three pairs, and the RTL passes both cases, also in the simulator.

Mutant 7 of ``snook_cp_1k`` opens the write-stage clock gate of lane 2 in bank 0 in every cycle, so ``write_word`` and ``write_data`` load on every edge.
Every reader takes them only in the cycle after an operation has loaded them: port B, ``history_1`` and the second forward with ``write_valid``, and the first forward one cycle after ``modify_valid``.
The extra loads are never read, which is the power-saving case that the check's proof covers, but the proof did not finish on the top.

Mutant 15 of ``snook_cp_1k`` drops the reset of bank 2's second synchronizer stage, so the bank takes an asserted reset only at the next rising edge.
The partition's ``reset_outputs`` run catches this at the partition's ports.
In the top the bank's outputs reach only the crossbar and the merge, which the top's own synchronizer holds in reset from the same assertion, so no register takes what the bank does at that edge, and what it writes into its SRAMs then is zeroed by the clear.
The release does not move, since the stage still follows the first one at every edge, and in test mode the bypass skips it.

Mutant 22 of ``snook_cp_1k`` drops the reset of ``modify_forward_1`` in lane 0 of bank 1.
It still takes ``modify_valid`` at every edge, which the reset holds at 0, and until that edge it selects only ``read_value``, which nothing reads while ``modify_valid`` is 0 (the write gate, ``write_valid`` and ``sweep_read`` all need it).

Mutant 91 of ``snook_cp_1k`` (control) drops the reset of ``address_valid`` in lane 0 of bank 2.
While the bank is held in reset the clear's first step (lane 0, word 0, zero) is issued in every cycle, so the lane starts a zero of word 0 one cycle ahead of the clear's own, which writes the same zero, and the clear is not scored.
In capture mode a reset pulse shorter than a cycle lets the interrupted update go on, as with mutant 90, and its write lands before the clear writes that word to zero.

Mutant 12 of ``voxel_bank_1k`` lets lane 0's first forward fire when the read stage's word equals the modify stage's with no operation in modify.
The operation in read is then the one right after the last operation through modify, on the same word, and ``write_data`` has held that operation's result since, which is the newest value of the word, as the RTL takes it from the history or the SRAM.
A write stopped by a reset breaks this, but the clear follows, and its first zero through the lane reloads ``write_data`` and ``modify_word`` before any update.

Mutant 13 of ``voxel_bank_1k`` holds lane 1's ``write_valid`` at 1, so port B writes ``write_data`` to ``write_word`` in every cycle, and the history words and the second forward follow every cycle too.
The two registers load together as an operation leaves modify, so between operations the lane writes the last result again to its own word, which already holds it, and the history words and the forward give the newest value of a word as in the RTL.
Only a write stopped by a reset still lands, and the clear zeroes that word after its first operation through the lane has replaced both registers.

These reasons were checked in simulation.
Each fault was planted in every lane of a renamed copy of the partition, which ran beside the RTL on the same inputs, and the outputs of the two were compared at every clock and reset edge and every 0.37 ns.
The comparison ran through the derivative partition's eleven runs and four seeded runs of random traffic with 61 resets each, held 0 to 4 cycles, asserted and released at random points of the cycle, a third of them in capture mode.
Mutants 7, 12, 13, 22 and 91, and mutant 90's lost reset of ``modify_valid`` on the derivative's grid, gave no difference in any run.
The copy in all four banks of the derivative top ran the top's twelve runs and the new case, and mutants 7, 15, 22 and 91 gave no difference there.
As checks of the comparison, the lost reset of the second stage differs at the partition's ports (runs ``reset``, ``reset_outputs``, ``bypass`` and every random run), a sweep read tied to 0 differs in every run, and the lost reset of ``initial_credits`` differs in the top only in the new case.

Mutant 13 of both tops is the scan clock mutant of release 3.0, in ``snook_cp_1k`` the ring's test clock stuck at 0 rather than inverted, and it acts only in shift.
Mutants 90 and 105 of ``voxel_bank`` are those of the releases before.

The runs after the new case gave these results, with the bars at 26 of 30 and 14 of 20:

.. list-table::
   :header-rows: 1

   * - Configuration
     - All
     - Control
     - Survivors
   * - ``voxel_bank``
     - 30 of 30 (28 by its own bench)
     - 18 of 20
     - 90, 105
   * - ``snook_cp``
     - 29 of 30 (28 by its own bench)
     - 20 of 20
     - 13
   * - ``voxel_bank_1k``
     - 28 of 30 (27 by its own bench)
     - 20 of 20 (19 by its own bench)
     - 12, 13
   * - ``snook_cp_1k``
     - 26 of 30
     - 19 of 20
     - 7, 13, 15, 22, 91

They came from ``signoff run signoff/NAME.toml --only design,bench,mutants -j 4`` for each of the four, one at a time, all passing.
``signoff run signoff/NAME.toml --only coverage -j 4`` passed for the derivative's two, ``voxel_bank_1k`` at 100% of lines and branches and ``snook_cp_1k`` at 100% of lines and 99.4% of branches.

What failed or was not checked in release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first version of the case sent long walks across the second reset and mixed the banks' hits in every frame, and it did not catch mutant 24.
Bank 2 held only one credit when the reset came, and the first FIFO to fill, in another bank, stalled the engines before bank 2's could overflow.
The window of the case follows the clear's latency, so a change of latency can move the pairs off it, which loses the check but fails nothing.
Today the fourth pair catches nothing.

``snook_cp_1k`` stays at 26 of 30, exactly at the bar, and its five survivors change nothing at the ports, so one more survivor in a later draw fails its check.
The comparisons of the faulty copies are simulations, not proofs.
The scan shift simulation was not run with mutant 13 in place, and the new case was not run on the netlists.
