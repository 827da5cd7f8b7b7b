Snook-CP specification
======================

Snook-CP is the voxel coincidence processor of an airborne Geiger-mode lidar ASIC in IHP SG13G2.
It turns the detection stream into a sparse point cloud at 115 MHz.
What is seen at the ports, the register map and the rules where requests meet are in the Snook-CP interface description; this page gives the design behind them.

Levels and units
----------------

The design has two levels.
``voxel_bank`` is a hardened partition, placed four times as ``u_bank0`` to ``u_bank3``.
``snook_cp`` is the top level, with the rest of the logic and the partitions' clock and test structure.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
     - SRAMs
   * - ``snook_cp``
     - ``ingress``
     - AXI4-Stream slave, 512-word buffer, line of sight, hit voxel, frame starts
     - 1
   * -
     - ``ray_engine`` x ``RAY_ENGINES``
     - Walk from the hit voxel toward the sensor voxel, one update per cycle
     - 0
   * -
     - ``bank_xbar``
     - Routes updates to the banks by address, round-robin per bank, credits, frame-end tokens
     - 0
   * -
     - ``output_merge``
     - Merges the four bank streams, converts addresses to points, 512-record buffer, AXI4-Stream master
     - 2
   * -
     - ``pass_bus``
     - Two register stages of the 144-bit pass-through bus
     - 0
   * -
     - ``control_ring``
     - Ring node on ``ring_clk``, staging and committed registers, commit handshake to the core
     - 0
   * -
     - ``test_clocking``, ``reset_sync``
     - Clock muxes of the five groups, shift stagger lines, reset synchronizers
     - 0
   * - ``voxel_bank``
     - ``rmw_lane`` x 4
     - Read-modify-write pipeline of one SRAM with forwarding
     - 4
   * -
     - ``frame_sweep``
     - Sweep and clear at frame end and after reset, scoring and threshold
     - 0
   * -
     - ``voxel_bank``
     - Update FIFO and credit return, lane select, point output with credits
     - 0

Every SRAM, clock gate, clock mux, delay line and synchronizer sits behind a wrapper: ``sram_2p_512x32``, ``clock_gate``, ``clock_mux``, ``delay_line``, ``sync_2ff`` and ``reset_sync``.

Partition interface
-------------------

Every ``voxel_bank`` port is registered inside the partition, and no path runs through it combinationally.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - The group's clock from the top's clock mux
   * - ``rst_n``
     - in
     - 1
     - Core reset from the top's port, synchronized inside
   * - ``upd_valid``
     - in
     - 1
     - An update or token is offered in this cycle
   * - ``upd_op``
     - in
     - 2
     - 0 pass-through, 1 hit, 2 frame-end token
   * - ``upd_addr``
     - in
     - 11
     - ``{lane[1:0], word[8:0]}``; 0 with a token
   * - ``upd_credit``
     - out
     - 1
     - One pulse for each update FIFO entry freed
   * - ``out_valid``
     - out
     - 1
     - A point or end-of-sweep record is offered
   * - ``out_data``
     - out
     - 28
     - ``{end_of_sweep, lane[1:0], word[8:0], hits[15:0]}``
   * - ``out_credit``
     - in
     - 1
     - One pulse for each merge input entry freed
   * - ``frame_sweeping``
     - out
     - 1
     - A sweep or the post-reset clear is running
   * - ``cfg_w_hit``
     - in
     - 8
     - Hit weight
   * - ``cfg_w_exposure``
     - in
     - 8
     - Exposure weight
   * - ``cfg_threshold``
     - in
     - 24
     - Signed score threshold
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - Scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - The partition's four chains

Both channels use credits, and a sender may offer one entry per cycle for each credit that it holds.
Credit counters reset to 0.
The bank returns its eight update credits, one per cycle, once its post-reset clear has ended, which is how it withholds updates during the clear.
The merge returns four output credits to each bank after reset in the same way.
A frame-end token takes an update credit and an update FIFO entry like an update, and the end-of-sweep record takes an output credit like a point.

Pipeline
--------

Ingress
~~~~~~~

Words enter a 512-word buffer in one two-port SRAM.
``det_tready`` comes from a register and falls while the buffer has fewer than three free words, so that words already in flight always fit.
The SRAM's read data is registered with no logic in between, because its clock-to-output time is 6.6 ns at the slow corner.
A detection then passes through a line-of-sight pipeline that handles one axis per cycle, so that one set of multipliers serves all three axes: the row and column products, their sum, a range product over two stages, the hit voxel and its grid check, and the per-axis distances and walk products for the engine.
Ingress thus hands out one detection every three cycles at most, which is faster than four engines need.
All multipliers are pipelined over at least two stages.

From release 2.2 a detection whose range bin is below 16 is dropped at the entry to the second stage, where each of its three slots still holds its own range in ``s1_range``: the slot's valid into that stage is ``s1_valid & (s1_range[11:4] != 0)``, and the same term enables the stage's clock gate ``u_s2_gate``.
Later stages already hold the next detection's range, so no later stage can take the test.
A dropped detection has taken its three issue cycles by then, as one outside the grid does.

At a marker, ingress waits until every engine is idle and then asks the crossbar for frame-end tokens.
Once the crossbar has sent a token to every bank, the next frame starts: ingress takes the pending geometry, or waits for one.

Ray engine
~~~~~~~~~~

An engine takes one detection with its hit voxel, step directions, step counts and walk products from ingress, emits the hit update in its first busy cycle and one pass-through update in each later cycle, and is idle again after its last update has been accepted.
Detections go to the engines in strict rotation.
Each step compares the three ``(2n + 1) * P`` terms of the interface's walk rule, which are kept as running sums so that a step needs only additions and compares.

From release 3.0 each engine writes its updates into a two-entry output buffer of a hit flag and a 13-bit address each.
The head entry (``head_valid``, ``head_hit``, ``head_addr``) drives ``upd_valid``, ``upd_hit`` and ``upd_addr`` from registers, and ``upd_accept`` pops it.
A new update goes into the head when the head is empty or popped on the same edge, and into the spare entry (``spare_valid``, ``spare_hit``, ``spare_addr``) otherwise; a popped head takes the spare's update.
The engine advances while the spare is empty (``advance = ~spare_valid``), so its take, its step and its axis gates' enables no longer wait for the crossbar's arbitration in the same cycle.
``idle`` is ``~busy & ~head_valid``, and the spare is full only while the head is, so an idle engine has no update left and frame-end tokens still follow each engine's last update.
While the crossbar accepts every cycle the spare stays empty and the engine writes one update per cycle, and each refused cycle costs one cycle as before, so the walk rate and ``workload``'s 9.00 cycles per detection are unchanged, and the updates and their order are the same at any pattern of accepts.

The three term compares (``x_not_above_y``, ``x_not_above_z``, ``y_not_above_z``) are registers that hold the result for the next step.
A take loads them from the ray's products, and a step loads the two that involve the stepping axis from its stepped sum (term plus twice the product), while the third keeps its value.
The axis choice, the grid-edge test, the next voxel and the axis gates' enables therefore read only registers and the step counts.
A walk takes at most 32 steps, so every term and every stepped sum stays below 65 times the largest product and fits in 37 bits.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Engine
   * - Take
     - ``advance & ~busy & ray_offer``: the products, terms, step counts and compares load, and the hit update goes into the buffer
   * - Each step
     - The axis comes from the compare registers and step counts, the voxel moves on it, its term moves to its stepped sum, the two compares of that axis load, and the pass-through update goes into the buffer
   * - Every cycle
     - The head drives the crossbar, ``upd_accept`` pops it, and the spare or the new update refills it on the same edge

Bank crossbar
~~~~~~~~~~~~~

Each bank has a round-robin arbiter over the engines, a credit counter and a registered output.
An engine's update is accepted when its bank's arbiter grants it and the bank has a credit.
Frame-end tokens follow the last update sent to each bank, because ingress asks for them only when every engine is idle and the crossbar sends them only once its own registers are empty.

Voxel bank
~~~~~~~~~~

Each ``rmw_lane`` owns one SRAM, reading on port A and writing on port B.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - t
     - Operation registered, read address on port A, address compares for forwarding
   * - t+1
     - SRAM read, read data registered with no logic on the path
   * - t+2
     - Forward select, newest first, among the three older operations whose writes had not landed before this read; saturating increment or zero; result registered
   * - t+3
     - Result written on port B, which lands on the edge that ends t+3

An operation thus completes within four cycles of entering its lane; the limit is five.
The three older operations are those issued one, two and three cycles earlier, the last of which writes on the same edge as this read.
The macro states no read-during-write behaviour, so port A's memory enable is dropped on a read that meets a write of the same word on the same edge, and the forwarded value is used.

The bank takes one entry per cycle from its update FIFO.
A frame-end token at the head starts the sweep, which issues one operation per cycle, taking the four lanes in turn, as lane operations that forward like updates.
Each sweep operation reads a voxel, writes zero and passes the read value to the scorer, which decides emission two cycles later.
A voxel with fewer than two hits is dropped in the cycle of its read, and its credit comes back at once, so that the sweep keeps one step per cycle on four credits.
Release 1.0 dropped only a voxel with no hit, and emitted one with a single hit when its score passed.
Any other voxel becomes a candidate, and the bank copies the weights and threshold on the edge that takes it and scores it with that copy, so that one voxel never sees two sets.
It holds its credit until the scorer drops it or until its record has left for the merge, so each failing voxel costs its bank's sweep about one cycle and each point about two.
The sweep issues an operation only while an output credit is free for it, and it stalls otherwise.
Updates behind the token wait in the FIFO until the sweep's last zero has been written, and the end-of-sweep record follows the bank's last point.
After a core reset the bank runs the same sweep with emission off, before it returns its update credits.

Output merge
~~~~~~~~~~~~

Each bank's records enter a four-entry buffer in the merge.
A round-robin arbiter takes one record per cycle, but none from a bank that has delivered its end-of-sweep record for the current frame, until all four have.
A point's bank, lane and word give its voxel indices, and the pitch and bases of the settings that judged it give its coordinates.
The merge keeps the pitch and bases from before the core's last settings load beside the live ones, and counts loads in a one-bit epoch.
A bank sends a record three edges after the edge that copies its settings, so each record enters its input buffer tagged with the epoch of three cycles before, and the conversion takes the live or the kept settings by that tag.
Each input buffer keeps its records in order, so only its head can be the last record of the older epoch.
While any record of the older epoch is still on its way from a bank, in the buffers or in the conversion stages, the merge raises ``previous_in_flight``, and the core takes no new offer, which keeps at most two epochs in flight.
Records held behind ``pnt_tready`` at 0 can therefore keep ``STATUS.commit_busy`` at 1 after a commit.
The merge holds the newest point back by one record, so that when the frame's fourth end-of-sweep record arrives it can mark that point as last, or write a trailer if the frame had none.
Records are written into a 512 x 64 buffer made from two SRAMs, one for each half, and a small FIFO keeps the buffer addresses of records marked last.
The read side registers the SRAM data directly and drives the AXI4-Stream outputs from registers.

Control ring
~~~~~~~~~~~~

The ring node, the staging registers and the committed set sit on ``ring_clk``.
A commit copies the staging registers into the committed set and raises an offer.
The core synchronizes the offer and, once ``previous_in_flight`` from the merge is low, copies the committed set in one cycle and raises its accept, which the ring synchronizes and answers by dropping the offer, after which the core drops its accept.
The committed set changes only while neither offer nor accept is high, so it is stable whenever the core copies it.
The committed set and its reload mark have no reset, so a ring reset cannot change them under a copy; ``STATUS.committed`` says whether the set holds a commit.
The core keeps a loaded flag, which its reset clears.
When the ring, through its synchronizer, sees the flag low while it holds a commit, it offers the committed set again, marked as a reload.
The ring's view of the core can lag it by a whole reset, so a core that already holds a set accepts a reload without loading it and leaves ``geometry_pending`` as it is.
A commit offer is always loaded, and a commit written on the edge on which a reload would start is offered as a commit.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock (constraint name)
     - Source
     - Period
     - Modes
   * - ``clk``
     - Port ``clk``
     - 7.69 ns (130 MHz grade), 8.70 ns (mission)
     - ``func``, ``capture``
   * - ``ring_clk``
     - Port ``ring_clk``, asynchronous to ``clk``
     - 40 ns
     - ``func``, ``capture``
   * - ``scan_clk``
     - Port ``scan_clk``
     - 20 ns
     - ``shift``
   * - ``scan_clk_top``, ``scan_clk_bank0`` to ``scan_clk_bank3``
     - Generated, divide by 1, at each group's clock mux
     - 20 ns
     - ``shift``

In the partition's own constraints the clock is ``clk`` on port ``clk`` in every mode, at the core period in ``func`` and ``capture`` and 20 ns in ``shift``.

From release 3.0 the block has two speed grades, laid out once.
Every constraint file takes the core period from the Tcl variable ``clk_period``, 7.69 ns (130 MHz) unless it is set before the file is read, and the layout flow builds both levels at 7.69 ns.
The mission's sign-off configurations (``voxel_bank``, ``snook_cp``) set ``clk_period`` to 8.70 ns in every mode, and the grade's (``voxel_bank_130``, ``snook_cp_130``) leave it at 7.69 ns.
Every other clock, uncertainty and port budget in nanoseconds is the same at both grades, so the grade leaves less time inside the block and never more.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks at the registers
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``ring_clk``
   * - ``shift``
     - 1
     - 1
     - Staggered ``scan_clk``, one tap per group, the ring registers on the top group
   * - ``capture``
     - 1
     - 0
     - ``clk`` and ``ring_clk``, no stagger

Each of the five groups (the top and ``u_bank0`` to ``u_bank3``) has its own clock mux at the top, and the ring registers have a sixth, all selected by ``scan_mode & scan_en``, so the stagger exists only in shift.
The stagger lines sit on the scan clock's branch alone, in series: the top group takes ``scan_clk`` directly and bank k takes it after k + 1 lines.

With r the slow-to-fast delay ratio of a built line, each step s must satisfy ``s >= 1.0 ns`` at the fast corner and ``4 r s <= 10 ns`` at the slow corner.
The kit's Liberty gives ``sg13g2_dlygate4sd3_1`` 0.25 ns at the fast corner and 0.58 ns at the slow corner at light load, so r is about 2.3 and s must lie between 1.0 ns and about 1.08 ns at the fast corner.
Whole cells give 1.00 ns (four) or 1.25 ns (five) per step, so each line has four cells and the rest of the step comes from small trim cells and the clock routing, placed by hand.
Four steps of four cells give about 9.3 ns from the top group to bank 3 at the slow corner.
A step includes the difference between the top's clock tree and the partition's clock path, so the first line has its own length.

Each level synchronizes its own resets (``rst_n`` on the core clock, ``ring_rst_n`` on the ring clock) with asynchronous assertion and release after two edges.
In ``scan_mode`` the synchronizers are bypassed so that the reset pins are controllable.

The crossings between ``clk`` and ``ring_clk`` are the commit handshake (offer, accept and the core's loaded flag, each through a two-register synchronizer), the committed set and its reload mark (held stable by the handshake while the core reads them), and the four status bits (each through a synchronizer).
Each is a synchronizer or the four-phase handshake, so every crossing holds at any ``ring_clk`` of 25 MHz or slower.

Clock gating
------------

Every group of at least eight registers that load on a shared condition is clocked through a ``clock_gate`` (``sg13g2_slgcp_1``, a latch-based gate).
The gate's enable is the condition for a new value on that edge.
For a pipeline stage that is the input of the valid bit that travels with the stage's fields, never the valid bit itself, which is a cycle late.
In a lane the SRAM word leaves the macro during the read stage and is registered on the edge that moves the operation into the modify stage, so ``read_data`` shares the modify stage's gate, whose enable is ``read_valid``, the input of ``modify_valid``.
The settings copies in the partition are read only in the cycle after a scored candidate is taken, so they load on that same edge, which keeps the weights and threshold of one voxel together as before.
Synthesis infers no gate of its own.

The test enable of every gate is ``scan_en``.
In shift every gate is open, so every register shifts on every pulse, and in capture the gates follow their functional enables, so the enable logic is tested.
Valid bits, credit counters, pointers, the pass-through bus (which loads on every edge by its definition), the partition's update input register (whose enable would come straight from a port) and groups of fewer than eight registers stay ungated.

Each gate is placed with its registers by the placer, and the clock tree builder balances the gated and ungated sinks of a clock to one insertion delay within its skew bound.
The gate's enable is timed against the rising edge at the gate's clock pin, which the tree reaches ahead of the gated registers, in every mode at both corners.
No multicycle or false path was added for the gates, so every enable is timed as a single-cycle path to its gate, and the constraints of release 1.1 stand unchanged.

The gated groups of the partition are listed below.
Registers are counted in the synthesized netlist of one instance, and the share of cycles with the enable high is measured in the partition's sign-off workload, which keeps the bank at one update per cycle.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Enable
     - Enabled
   * - Lane address fields (``address_zero``, ``address_hit``, ``address_word``), each lane
     - 11
     - ``issue_valid``
     - 23.8%
   * - Lane read fields (``read_zero``, ``read_hit``, ``read_word``), each lane
     - 11
     - ``address_valid``
     - 23.8%
   * - Lane modify fields and SRAM word (``modify_zero``, ``modify_hit``, ``modify_word``, ``read_data``), each lane
     - 43
     - ``read_valid``
     - 23.8%
   * - Lane write word and data (``write_word``, ``write_data``), each lane
     - 41
     - ``modify_valid``
     - 23.8%
   * - Lane first history word (``history_1``), each lane
     - 32
     - ``write_valid``
     - 23.8%
   * - Lane second history word (``history_2``), each lane
     - 32
     - ``history_1_valid``
     - 23.8%
   * - Update FIFO head (``head_op``, ``head_address``)
     - 13
     - ``pop``
     - 53.9%
   * - Settings copies (``w_hit``, ``w_exposure``, ``threshold``)
     - 40
     - ``candidate_load``
     - 2.7%

The partition also keeps the gates of release 1.0: one for each of the eight update FIFO entries, the candidate and score stages of the scorer, and the point output register.

The gated groups of the top level are measured in the top's sign-off workload, a detection every 9 cycles.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Enable
     - Enabled
   * - Ingress buffer input word (``stage_data``)
     - 25
     - ``accept``
     - 7.8%
   * - Ingress buffer read word (``read_word``)
     - 25
     - ``read_pending``
     - 7.8%
   * - Ingress buffer queue, one gate an entry
     - 4 x 25
     - ``read_valid`` and the tail pointer
     - 2.0%
   * - Row and column products, ``s1_range``
     - 88
     - ``issue``
     - 23.4%
   * - Direction, ``s2_range``
     - 36
     - ``front_advance & s1_valid``
     - 23.4%
   * - Range products
     - 54
     - ``front_advance & s2_valid``
     - 23.4%
   * - Distance to the sensor voxel (``s5_*``)
     - 23
     - ``front_advance & s4_valid``
     - 23.4%
   * - x slot and y slot, one gate each
     - 23, 22
     - ``front_advance & s5_valid`` and the axis
     - 7.8%
   * - Gathered axes
     - 82
     - ``gather``
     - 7.8%
   * - Walk product halves (``low_product``, ``high_product``)
     - 47
     - ``product_issue``
     - 23.4%
   * - Walk counts (``carry_*``)
     - 40
     - ``gather_release``
     - 7.8%
   * - x product and y product, one gate each
     - 31, 31
     - ``back_advance & partial_valid`` and the axis
     - 7.8%
   * - Ray to the engines (``ray_*_reg``)
     - 133
     - ``back_advance & ray_finish``
     - 7.8%
   * - Engine x term and count (``x_term``, ``x_left``), each engine
     - 43
     - ``take | (step & x_first)``
     - 41.5%
   * - Engine y term and count, each engine
     - 43
     - ``take | (step & y_first)``
     - 13.5%
   * - Engine z term and count, each engine
     - 43
     - ``take | (step & z_first)``
     - 13.4%
   * - Merge pick fields (``pick_end``, ``pick_x``, ``pick_y``, ``pick_z``, ``pick_hits``)
     - 30
     - ``take``
     - 2.1%
   * - Merge scale fields (``scale_hits``, ``scaled_x``, ``scaled_y``, ``scaled_z``)
     - 53
     - ``pick_valid``
     - 2.1%
   * - Merge last-record slots, one gate a slot
     - 4 x 9
     - ``write_enable & scale_frame_end`` and the slot
     - under 0.1%

The top also keeps the gates of release 1.0: the frame geometry in ingress, each engine's ray products, the merge's input buffer entries, held point and output register, and the control ring's staging, commit and copy registers.
In the engines the per-axis groups and, from release 3.0, the spare update of the output buffer (``spare_hit``, ``spare_addr``, enabled by ``push & head_valid & ~upd_accept``, an update that finds the head full and not taken) are gated, because the rest of an engine loads on a take, a step or a pop, which is true in about 33 cycles of 36.

The shares are the time that each gate's enable is high in the simulation that gives sign-off its activity, averaged over the copies of a gate (``make power-groups``).
They come from the RTL, so they do not change with the layout.

Throughput
----------

An engine makes one update per cycle, and a detection makes at most 33 updates, so with n engines the block takes one detection every ``ceil(33 / n)`` cycles when no two engines need one bank at once.
The engines set the rate as long as ingress can hand out one detection every 4 cycles or faster.
Each bank takes one update per cycle, so four banks cap the rate at four engines.
With four engines an engine may spend up to two cycles between rays, since 35 cycles per ray over four engines is still under 9 cycles per detection.
At 115 MHz, 9 cycles per detection is 12.8 million detections per second, and at the 130 MHz grade 14.4 million.
A dropped detection (near-range from release 2.2, or outside the grid) costs the three issue cycles of the front end and makes no update, so the rate of 9 cycles applies to streams whose detections make 33 updates each.
The stream of one far detection and three near ones at full input rate runs at 12.00 cycles per far detection in the simulator (the ``collide`` run with ``near_range`` appended, ``+far_figure``), while ``workload`` stays at 9.00.

A frame end takes 2,075 cycles (18.05 us) from the marker to the frame's last record when no bank holds a voxel of two hits or more, and about one cycle more for each such voxel that fails and two for each point in the busiest bank (`Sweep bound`_).
During the sweep the bank takes no update, so detections queue in ingress: at one every 9 cycles about 231 arrive, which the 514 words that ingress takes hold, and a frame end of up to about 4,600 cycles would fit.

Timing margins
--------------

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns, with 5% derating on cells and nets, early and late, at the slow corner (1.08 V, 125 C, maximum RC) and the fast corner (1.32 V, -40 C, minimum RC).
The SRAM's clock-to-output time at the slow corner is 6.63 ns at a 0.19 ns clock slew and a 10 fF load, 6.96 ns with the 5% late derate.
The capturing register is the scan flop ``sg13g2_sdfrbpq_1``, whose D setup at the slow corner is about 0.30 ns at these slews, so with 0.26 ns of uncertainty the read needs 6.96 + 0.26 + 0.30 = 7.52 ns.
At 8.70 ns that leaves 1.18 ns for the read-data wire and the clock skew, and at 7.69 ns only 0.17 ns, so read data always goes straight into a register, which stands at the SRAM's read-data pins, and at the grade the read-data registers' clock arrives later than the SRAM's, as the section on the SRAM read clock describes.
SRAM hold times reach 1.0 ns at the slow corner and 0.4 ns at the fast corner, so SRAM inputs get delay cells, and hold buffers must stay under 10% of the cell area.
Before RTL freeze, placed setup slack at the slow corner, with scan registers, clock gates, derating and uncertainty in, must be no worse than -0.435 ns (5% of the period) at both levels.
The top's clock tree is balanced to the latency that the partition's timing views give, and paths between the top and the partitions are judged by flat timing.

SRAM read clock
---------------

At 7.69 ns the SRAM read leaves 0.17 ns for the read-data wire, the skew between the SRAM's ``A_CLK`` and the register's clock pin, and the derate on their unshared clock path, so the read is closed by placement and the clock together.
Every read-data register of the 19 SRAMs (each lane's ``read_data``, the ingress FIFO's ``read_word`` and the merge's ``pnt_tdata``) is found by query as a load of its SRAM's ``A_DOUT`` pins, and is placed before global placement in the first free row beside the SRAM's pin edge, outside its halo, and fixed there.
Its data net is kept from the repairs, so no buffer stands between the pin and the register.
After the clock tree each read port's registers get a branch of their own behind one buffer, so that they capture later than ``A_CLK``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Reason
   * - Target lateness at the slow corner
     - 0.25 ns
     - Covers the 0.17 ns shortfall with the tree's spread
   * - Bound on the lateness at either corner
     - 0 to 0.50 ns
     - The stage that a read register launches (a lane's forward select and saturating increment, the ingress head word's decode, the merge's output against its port budget) had 1.45 ns or more after the tree, and routing takes up to 0.6 ns of it

The flow stops if the bound exceeds the launched stage's slack after the tree, or if a read-data net carries a buffer.
``make read-clock-check`` and ``make read-clock-check-top`` report, on each final layout with its extracted parasitics, the earliest and latest register clock arrival against ``A_CLK`` for every SRAM at both corners, and fail outside the bound, on a buffered read-data net, or on a read-data register that is not fixed beside its pins.

IR budget
---------

The limit is a static drop of 2% per rail at 1.25 times the larger of the peak functional power and the shift power.
Drop is linear in current, so at 1.0 times that power the limit is 1.6%.
It is shared as 1.3% for the top, from the north-edge taps to the partition pins and the top's cells, and 0.3% inside ``voxel_bank``, from its TopMetal1 pins, which together make the 1.6%.
The top takes most of it because its current runs from five feed points on the north edge down TopMetal2 straps as long as the die, whereas the partition's rows meet a TopMetal1 pin of each net every 73.44 um.
The sign-off run checks the functional workload at each level, against the level's share scaled by the ratio of that workload's power to the peak power.
A project script (``make ir-windows``) repeats the analysis in the steady workload, the frame-end sweep and scan shift, and scales each level's drop in a window to that level's peak power over the three windows.
It holds the top's worst drop to 1.3% and the partition's to 0.3%, and the drop at the partition pins plus the partition's own drop, at 1.25 times the peak, to 2%.
For each window and rail it lists the worst cells of both levels and draws the top's drop over the die.
The partition's own workload keeps its bank at one update per cycle, so the banks' share of the peak does not depend on the number of ray engines.

Partition port budgets
----------------------

``voxel_bank`` is timed alone against budgets at its ports, and the top meets the same budgets at the partition's pins.
Every partition port is registered inside, so the partition needs little of the period, and the budgets are set by the top's longest wires.
Minimum delays are 0 at every port.

The partition's pins sit at its inner corner, but a pin can still be up to 1.5 mm of routed wire from the top register that launches or captures it.
At the slow corner a path from a top register into the partition takes:

.. list-table::
   :header-rows: 1

   * - Part
     - Delay
   * - Clock to output of the top register
     - 0.6 ns
   * - 1.5 mm of Metal3 or Metal4 in four ``sg13g2_buf_8`` stages of 375 um
     - 0.9 ns
   * - Skew between the top's clock tree and the partition's clock
     - 0.3 ns
   * - 5% derate
     - 0.1 ns
   * - Total
     - 1.9 ns

The input budget is 3.0 ns, which leaves about 1 ns for detours in the channels.
A path out of the partition runs the same wire into a top register, 0.9 ns with 0.22 ns of setup and the skew, and is held to 3.0 ns as well.

The budgets are the same at both clock grades, because they are wire and register delays in nanoseconds.
At 7.69 ns the top's own port budgets leave 7.69 - 3.5 - 0.26 = 3.93 ns inside the block after a detection input, 7.69 - 3.9 - 0.26 = 3.53 ns before a point output, and 7.69 - 4.35 - 0.26 = 3.08 ns on each side of the pass-through registers.
None of these paths reaches a partition pin: the detections are registered in ingress, the points leave from the merge's output register, and the pass-through bus has registers of its own, so the partition's pins see only the crossbar's and the merge's registers at the top.
The 3.08 ns of the pass-through registers is the tightest wire budget at the top, and a partition pin lies at most 1.5 mm from its top register where the pass-through wire crosses 2.82 mm, so 3.0 ns is still more than either side of a partition path needs.
The partition then keeps 7.69 - 3.0 - 0.26 = 4.43 ns for its port paths at the grade (5.44 ns at 8.70 ns), which start or end at a register.

In shift the partition's clock rises 1.0 ns to 10 ns after the top group's clock.
Its inputs then arrive earlier, never later, so they keep 3.0 ns, and the hold-only exception at the top covers what arrives before the partition's edge.
Its outputs are captured by top registers whose edge comes up to 10 ns before the partition's next edge, so they get 3.0 + 10 = 13.0 ns.
The scan inputs come from the top's lockup latches, which open when the top group's clock falls, 10 ns after it rises, and arrive within 10 + 0.5 ns (latch) + 1.0 ns (wire) = 11.5 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` and ``capture``
     - ``shift``
   * - ``upd_valid``, ``upd_op``, ``upd_addr``, ``out_credit``, ``cfg_*`` (inputs)
     - 3.0 ns
     - 3.0 ns
   * - ``upd_credit``, ``out_valid``, ``out_data``, ``frame_sweeping`` (outputs)
     - 3.0 ns
     - 13.0 ns
   * - ``scan_in``
     - Not timed
     - 11.5 ns
   * - ``scan_out``
     - Not timed
     - 13.0 ns
   * - ``rst_n``
     - At most one core period in ``func`` (7.69 ns, or 8.70 ns for the mission), 20 ns in ``capture``, no hold check
     - At most 20 ns, no hold check

If the partition's pins or the crossbar move, recompute the wire term before you change a budget.

Floorplan
---------

Both levels are laid out by the flow under ``flow/``, which runs the stock flow from the synthesized netlist with the project's own floorplan, grid, pin, scan and check scripts.
You place the partition with ``make voxel_bank.place``, take it to GDS with ``make voxel_bank.final`` and write its views with ``make voxel_bank.abstract``.
The top, which needs those views, is placed with ``make snook_cp.place``, taken to GDS with the partition's GDS merged in by ``make snook_cp.final``, and its views are written by ``make snook_cp.views``.
Each stage writes its database and a DEF, and a change to a stage's script reruns the flow from that stage.

The partition is sized for an outline of 1.3:1 and 52% utilization, counted as standard cells plus SRAMs over the core.
Two SRAMs side by side need 1371 um of width with their keep-outs, and at that width 52% gives a core only about 930 um high, so the four SRAMs stand in one column at the outer (west) edge instead.
The placed partition holds 125,500 um² of cells (7,402 cells, with scan registers and port buffers) and 602,601 um² of SRAMs.
The clock tree and repairs were allowed 15 to 20% more cell area, or about 750,000 um² in all, and 52% of that is a core of 1.44 mm², about 1368 x 1052 um at 1.3:1.
The width is then set so that the width plus the 29.76 um channel at the top is a whole number of strap pitches (see `Power grid`_): 1365.60 + 29.76 = 19 x 73.44, which is also 2845 sites.
The height is 278 rows (1050.84 um), which gives 1.300:1, an outline of 1.435 mm² and a core of 1.419 mm², 51.9% full at placement.
The routed partition holds 132,700 um² of cells and is 51.8% full.

.. list-table::
   :header-rows: 1

   * - Size
     - ``voxel_bank``
     - ``snook_cp``
   * - Die
     - 1365.60 x 1050.84 um
     - 2820.48 x 2820.48 um
   * - Core
     - 2.88 um in from each side, 3.78 um from top and bottom
     - 29.76 um in from the west and east edges, 30.24 um from the south and north edges (the moat)
   * - Derivation
     - 52% at 1.3:1, width on the strap pitch, height on the row grid
     - 2 x 29.76 + 2 x 1365.60 + 29.76 across, square
   * - Logic
     - Band of 663.87 um east of the SRAM column, and two pin channels of 78.85 um inside it
     - Band of 657.72 um (174 rows) between the partitions
   * - Utilization at placement
     - 51.3%
     - Not a target (87.4% routed, partitions and SRAMs counted as macros)

The channel between the west and east partitions and the moat along the west and east edges are 29.76 um (62 sites), under the 30 um that a plain channel may take.
The south and north moats are 30.24 um (8 rows), so that the partitions lie on the row grid.
The flow reads the partition's outline from its abstract and derives the top's die from it, so the die follows the partition, and the die's 7.955 mm² stays under the 7.958 mm² of a square with 30 um channels.
The core holds 730 whole rows (2759.40 um), the partitions take 2 x 1050.84 um of it, and the band is what is left.
The north partitions meet the top row, so 0.60 um of the core above it is unused and the north edge lies 30.84 um from them.
The routed top holds 25,364 standard cells in 470,800 um², 33.0% of the core that the partitions and SRAMs leave free.

In the partition the SRAMs form two facing pairs.
From the north, lane 0 sits on the core's top row in R0 with its pins down, then comes the pin channel of lanes 0 and 1, then lane 1 in MX with its pins up.
Lanes 2 and 3 follow the same way, with lane 3 on the core's bottom row, and lanes 1 and 2 stand back to back, 3.25 um apart.
Each SRAM and the channel below or above it span 79 rows, so both channels are 78.85 um high and hold 15 rows between the keep-outs for the lanes' registers and tie cells.
The logic band runs along the east (inner) side, and the pins are placed at its south-east corner on the south edge, on Metal4 at a 0.96 um pitch, ending 20 um short of the corner.
Their order from west to east is ``scan_in``, ``scan_en``, ``scan_mode``, ``cfg_*``, ``rst_n``, ``clk``, the update channel, ``frame_sweeping``, the point channel and ``scan_out``.

The top places the four copies in the corners, flush with the moat, turned so that each pin group lies at the copy's corner nearest the die's centre.

.. list-table::
   :header-rows: 1

   * - Instance
     - Corner
     - Orientation
     - Lower left (um)
   * - ``u_bank0``
     - North-west
     - R0
     - 29.76, 1738.80
   * - ``u_bank1``
     - North-east
     - MY
     - 1425.12, 1738.80
   * - ``u_bank2``
     - South-west
     - MX
     - 29.76, 30.24
   * - ``u_bank3``
     - South-east
     - R180
     - 1425.12, 30.24
   * - ``u_ingress`` SRAM
     - Band, north edge, west end
     - R0
     - 149.76, 1508.22
   * - ``u_output_merge`` high SRAM
     - Band, north edge, east end
     - R0
     - 1984.80, 1508.22
   * - ``u_output_merge`` low SRAM
     - Band, south edge, east end
     - MX
     - 1984.80, 1092.42

The band between the partitions carries the data flow from west to east, and the middle 1000 um of it is kept clear of SRAMs for the crossbar.
The 29.76 um channel between the west and east partitions has rows, which take the repeaters of the south ports' nets, the chains' head and tail registers and the shift clock's muxes and stagger lines (see `Scan`_).
About 75 nets climb the south channel from the south ports, close to what its tracks hold.
Placement therefore keeps logic out of both channels (10% density above the fixed rows) and holds the band to 50% over 600 x 100 um at each mouth of the south channel, where its nets turn into the band beside the partitions' pin groups.
Global routing gets every layer's full capacity in the channels and on the channel's line across the band, and the common adjustments elsewhere.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Layer and pitch
     - Position
   * - ``det_*``, ``pass_in``
     - West
     - Metal3, 2.52 um
     - ``pass_in`` centred on the band's centre line, ``det_*`` above it
   * - ``pnt_*``, ``pass_out``
     - East
     - Metal3, 2.52 um
     - ``pass_out`` centred on the band's centre line, ``pnt_*`` above it
   * - ``ring_*``, ``scan_*``, ``clk``, ``rst_n``
     - South
     - Metal4, 0.96 um
     - ``clk`` on the die's vertical centre line, under the channel

Cells keep 10 um from every SRAM, by cut rows in the partition and by placement blockages at both levels, and no cell lies in the moat.
Rows stop 0.96 um short of the partitions.
The partition routes on Metal2 to Metal5 and the top on Metal2 to TopMetal1.

``scripts/check_floorplan.tcl`` holds a placed DEF and the level's settings to these figures, to the strap pattern below and to the scan chains, and prints one line per check.
``make flow-check`` runs it on the placed partition and ``make flow-own-checks`` on both levels.

Power grid
----------

The partition's grid is Metal1 rails along the rows and TopMetal1 straps, which are also its supply pins.
Each net has straps 6 um wide at a pitch of 73.44 um, running from the south edge to the north edge: VDD at 21.84 um from the west edge and every 73.44 um after, VSS halfway between.
The pattern is symmetric about the partition's vertical centre line, and 1365.60 + 29.76 = 19 x 73.44, so the straps of all four copies, mirrored or not, fall on one lattice in the top's coordinates, with VDD at 51.60 + 73.44 k um and VSS at 88.32 + 73.44 k um.
Over each SRAM, Metal5 straps 4 um wide at a 24 um pitch cross the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and are joined to the TopMetal1 straps above.

The top draws its grid strap by strap on the same lattice.
TopMetal1 straps 6 um wide lie in the band, and TopMetal2 straps 20 um wide run over every lattice place from the south edge of the die to the north edge.
TopVia2 arrays join each TopMetal2 strap to the TopMetal1 straps of its net beneath it, in the band and on the partitions.
The lattice place on the channel's centre line (x 1410.24 um) is left empty.
Instead the channel between the west and east partitions holds a pair of its own: TopMetal1 straps 3 um wide at x 1402.80 um (VDD) and 1417.68 um (VSS) over the core's whole height, each under a TopMetal2 strap 18 um wide (centred at 1398.74 and 1421.74 um, 5 um apart).
The rails' via stacks up to TopMetal1 are four cuts across, so that Metal2 and Metal4 keep most of their tracks beside every strap.
The same SRAM grid as in the partition serves the top's three SRAMs.

TopMetal2 carries power only, so its straps are sized for the current and not for routing.
The south half of the die draws its current from the north edge along straps up to 2,790 um long.
At the shift peak (87.5 mW, 73 mA a rail) a lattice strap carries about 2 mA, and a 20 um strap has 2.0 ohm from end to end (0.0145 ohm a square), so the drop along it is about 2 mV or 0.17%, half what 10 um straps gave.
The channel's pair carries the current of the south channel's clock roots, which have no other strap within reach, and takes the width that the lattice straps either side leave.

In the north moat two bars on TopMetal1, each 12 um wide and 2 um apart, collect the straps: VDD at the die edge (y 2806.48 to 2818.48 um) and VSS below it (y 2792.48 to 2804.48 um).
The chip grid feeds each rail at five points on TopMetal2, where a strap of that rail crosses its bar.

.. list-table::
   :header-rows: 1

   * - Rail
     - Feed points on TopMetal2 (x in um)
     - y (um)
   * - VDD
     - 271.92, 859.44, 1373.52, 1961.04, 2548.56
     - 2812.48
   * - VSS
     - 308.64, 896.16, 1421.74, 1924.32, 2511.84
     - 2798.48

The flow checks that every supply pin is on its net and that each net's shapes join up, and fails otherwise.
The drop that sign-off and ``make ir-windows`` measure on this grid stands in the README's table of results, with the runs that gave it.
The worst points lie at the clock roots in the south channel in the functional windows and in the middle of the band in the shift window.

Scan
----

Every flop is replaced by ``sg13g2_sdfrbpq_1`` after the floorplan and before the power grid, with ``SCE`` on ``scan_en``.
The placement repair then gives ``scan_en`` a buffer tree within the library's fanout limit of 8.
After a first global placement the flops are stitched by location.
They are split into sectors of equal count around the scan ports, each sector is halved by angle, and the chain walks out through one half and back through the other in 60 um bands of distance from the ports, turning at each band.
A chain never ends on a synchronizer's first stage.
The final global placement then runs with the chains in place.

The partition has four chains from ``scan_in[k]`` to ``scan_out[k]``.
At the top every chain starts at a head register and ends at a tail register on the top group's clock, fixed in every other row of the south channel's first 80 rows, within 350 um of the scan ports.
These registers take their own output on ``D``, so that they hold their bit in capture.
Chains 0 to 3 hold the top's own registers between them.
The ring registers sit where chain 0 turns back, between two lockup latches (``sg13g2_dllrq_1``, ``RESET_B`` tied high), each gated by the clock of the register before it.
Each partition chain 4k + 4 to 4k + 7 is the head register, a lockup latch on the top group's clock, the bank's chain from ``scan_in`` to ``scan_out``, and the tail register.

.. list-table::
   :header-rows: 1

   * - Group
     - Chains
     - Registers a chain
   * - Top
     - 0 to 3
     - 1059 to 1060, and two lockup latches in chain 0
   * - ``u_bank0`` to ``u_bank3``
     - 4 to 19
     - 276 to 277 (274 or 275 in the bank, the head and the tail), with one lockup latch each

The flow writes each level's chain order and a scan definition under ``build/flow/LEVEL/scan/`` for the test hand-off.

Partition clock tree and routing
--------------------------------

The partition's clock tree is built from ``clk`` with leaf clusters of at most eight sinks, the library's fanout limit, and a skew bound of 0.15 ns.
After the tree the flow reads the constraints again, so that the port delays count from the registers' mean clock arrival, and repairs setup and then hold at both corners.
Hold is repaired to a margin of 0.15 ns, because SRAM hold times reach 0.4 ns at the fast corner and sign-off read the SRAM address paths about 0.07 ns worse than the flow did.
The top balances its own tree to the partition's insertion latency, midway between the shortest and longest tree path at the clock slews that the top gives the partitions:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion latency
   * - Slow (1.08 V, 125 C)
     - 0.81 ns
   * - Typical (1.20 V, 25 C)
     - 0.52 ns
   * - Fast (1.32 V, -40 C)
     - 0.36 ns

The timing views carry these latencies in their clock-to-output and check arcs.
Release 2.0's clock gates lengthen the partition's tree paths by about 0.10 ns at the slow corner, 0.07 ns at the typical corner and 0.05 ns at the fast corner, as read from the timing views of the first gated layout at the same input slew, and the top's tree follows them through the views.

The partition routes on Metal2 to Metal5.
A diode (``sg13g2_antennanp``) sits by each input pin, so that the gates behind it are protected from the top's wires, and antennas are repaired after global and detailed routing.
The repairs keep 20% of each capacitance limit in hand.
After detailed routing the flow extracts the wires and buffers every pin that is over 85% of its capacitance limit, because the slow corner has 12% more capacitance than the extraction rules give.
Decap goes in beside the clock tree and registers before detailed routing, and the rest of the free sites are filled with fill cells (see `Spare cells and decap`_).

The hand-off views are written into ``build/flow/voxel_bank/abstract`` from the final layout:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Abstract, with signal pins on Metal4 and supply pins on TopMetal1
     - ``voxel_bank.lef``
   * - Timing views
     - ``voxel_bank_slow.lib``, ``voxel_bank_typ.lib``, ``voxel_bank_fast.lib``
   * - Parasitics
     - ``voxel_bank_slow.spef``, ``voxel_bank_typ.spef``, ``voxel_bank_fast.spef``
   * - Netlist
     - ``voxel_bank.v``
   * - Constraints of each mode
     - ``voxel_bank.func.sdc``, ``voxel_bank.shift.sdc``, ``voxel_bank.capture.sdc``

Each timing view is written in a session that loads only its own corner, from the extracted wires and from the flow's constraints without ``set_driving_cell``, so that it carries its corner's clock-to-output and no port driver.
The slow and fast parasitics are the nominal extraction with its capacitance scaled by 1.12 and 0.88.

Top clock trees, stagger lines and routing
------------------------------------------

The six clock muxes and the four stagger lines are fixed by hand in the south channel, in the six rows after the chains' registers (every other row, about 330 um above the south ports).
Each line holds its four ``sg13g2_dlygate4sd3_1`` cells and a trim behind them, and the lines, their trims and the nets between them are kept from every repair and from the tree.
The trim makes up what the four cells and the wires leave short of the fast corner's step.
The first line's trim also covers the difference between the top's tree and the partition's clock path, and the clocks of the north partitions arrive about 0.1 ns later than those of the south ones.

The steps follow the top's tree and the routes of the bank clocks, which move by up to 0.15 ns from one layout to the next, so the trims are chosen on the routed layout.
Placement puts in a first trim (``STAGGER_TRIM`` in the top's flow configuration).
After detailed routing the flow extracts the wires, measures the steps at each corner in a session of its own, and chooses each line's trim from ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1`` for the widest margin that both the least fast step over 1.0 ns and the slow window under 10 ns leave.
It then swaps the trims in their rows, routes their nets again and measures once more, for up to four rounds, and keeps the best trims that it measured.
A cell adds about 0.039 ns (``sg13g2_buf_1``), 0.080 ns (``sg13g2_dlygate4sd1_1``) or 0.118 ns (``sg13g2_dlygate4sd2_1``) to a step at the fast corner and 2.3 times that at the slow one, which sets how close the two margins can come.

.. list-table::
   :header-rows: 1

   * - Line
     - Trim on the routed top
   * - ``u_line_bank0``
     - Four ``sg13g2_buf_1``
   * - ``u_line_bank1``
     - Three ``sg13g2_buf_1``
   * - ``u_line_bank2``
     - ``sg13g2_dlygate4sd1_1``
   * - ``u_line_bank3``
     - Two ``sg13g2_buf_1``

The trees of ``clk``, ``ring_clk`` and the scan clock are built behind the muxes with leaf clusters of at most eight sinks and a skew bound of 0.15 ns.
Each partition's clock pin is a sink whose insertion delay comes from the partition's timing view, so the tree reaches it earlier by that much.
Setup and then hold are repaired at both corners, hold to a margin of 0.1 ns, and the SRAM inputs take delay cells.

``make stagger-spacing`` runs ``scripts/stagger_spacing.tcl`` at each corner in a session of its own, on the final layout with the parasitics that the top's sign-off run extracted (``make snook_cp.stagger`` does the same on the flow's own extraction).
It takes each group's mean register clock arrival in shift mode, a partition's as the arrival at its clock pin plus the insertion delay that its view gives for that pin's slew.
It fails if a step is under 1.0 ns at the fast corner, or if the five groups spread over more than 10 ns at the slow corner.
On the routed top, as the flow measured it:

.. list-table::
   :header-rows: 1

   * - Step
     - Fast corner
     - Slow corner
   * - ``scan_clk_top`` to ``scan_clk_bank0``
     - 1.067 ns
     - 2.400 ns
   * - ``scan_clk_bank0`` to ``scan_clk_bank1``
     - 1.090 ns
     - 2.577 ns
   * - ``scan_clk_bank1`` to ``scan_clk_bank2``
     - 1.057 ns
     - 2.467 ns
   * - ``scan_clk_bank2`` to ``scan_clk_bank3``
     - 1.060 ns
     - 2.461 ns
   * - All five groups
     - 4.275 ns
     - 9.905 ns

The least step is 57 ps over 1.0 ns and the window 95 ps under 10 ns.

Before global routing a diode (``sg13g2_antennanp``) goes beside every top gate that a partition output drives, because the partition's abstract states no antenna values.
The top routes on Metal2 to TopMetal1, with decap beside its clock tree and registers and fill cells in the rest of the rows.
The GDS merge takes the partition's own GDS, whose copies of the kit's cells and SRAMs replace those from the kit rather than adding to them.
``make snook_cp.views`` writes the top's netlist, the slow and fast parasitics and the constraints of each mode, with the final tree's reference pins, into ``build/flow/snook_cp/views``.

Spare cells and decap
---------------------

Both levels carry spare cells for metal-only fixes and decap beside the clock tree and registers.
Neither changes a timing path: spare inputs are constants, their outputs are unloaded, and decap takes only free sites.

Spare clusters
~~~~~~~~~~~~~~

Spare cells stand in clusters of one fixed mix.
The mix covers the fixes that a metal-only change is expected to need:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``sg13g2_inv_2``
     - 2
     - Invert a signal, or make a buffer from the pair
   * - ``sg13g2_buf_4``
     - 1
     - Drive a long or heavily loaded net
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - Add delay to a hold path
   * - ``sg13g2_nand2_2``
     - 2
     - Gate a signal with an enable, or build any function from NAND gates
   * - ``sg13g2_nor2_2``
     - 2
     - Gate or clear a signal, or build any function from NOR gates
   * - ``sg13g2_a21oi_1``
     - 1
     - AND-OR function in one stage, such as an override of a qualified signal
   * - ``sg13g2_o21ai_1``
     - 1
     - OR-AND function in one stage
   * - ``sg13g2_mux2_1``
     - 1
     - Select between two sources, such as a bypass
   * - ``sg13g2_xor2_1``
     - 1
     - Invert a signal under control, or compare two bits
   * - ``sg13g2_sdfrbp_1``
     - 1
     - Add a register with a reset, stitched into its group's scan chain
   * - ``sg13g2_tielo``
     - 4
     - Hold the cluster's inputs

The cluster's 28 inputs are tied low through its own four tie cells, never to a rail: the flop's five inputs on one, and the gates' 23 on three, so that no tie net has more than eight loads, the library's fanout limit.
Every output is open.
The spare flop's clock is tied low, so it is no sink of a clock tree and on no scan chain, and its reset is tied active, so its output is a constant.
A cluster takes 237.7 um² (62.88 um of row), from the kit's LEF.

The flow creates the clusters after global placement (``flow/common/spares.tcl``).
It finds the level's row segments less every placement blockage, since the legaliser keeps cells out of a blockage with a density limit as well as a hard one.
At the top the rows of the stagger lines, their trims and the clock muxes, with one row either side, are kept clear along their whole length, because the trims are chosen again on the routed layout and may reach the row's end.
The free segments are cut where any segment ends and stacked into rectangular regions.
Each region, largest first, gets the staggered grid (rows of points offset by half a pitch) with the fewest points that leaves every row of it within reach, counting the points already laid, and points that the others make redundant are then dropped.
A row kept clear must be within reach too, from a point on the nearest free row.
Each cluster is laid as a block of three rows about its point and legalised with the rest, then fixed, because later placement passes move tie cells, and the cells that they drive, toward other loads (a spare flop moved 300 um in the first layout).
Spare gates and their ties are ``dont_touch``; the flop and its tie are not, since a ``dont_touch`` flop stops the tree builder.
Instance names are ``spare_rROW_cREGION_INDEX_ROLE``, with the grid position and the cell's role (``inv_a``, ``delay``, ``flop``, ``tie_0`` and so on), so that a fix finds the nearest spare of a kind by query.

Every logic cell must lie within 200 um (Manhattan) of the centre of a complete cluster, and the spares must take at most 4% of the level's standard-cell area.
A 200 um reach covers a diamond of 80,000 um², which a staggered grid of pitch 400 um with rows 200 um apart tiles.
The grid aims at 195 um, which leaves 5 um for the legaliser's moves.
The regions' edges do not fall on the grid, so each level needs more clusters than its area alone would suggest:

.. list-table::
   :header-rows: 1

   * - Level
     - Regions
     - Grid
     - Clusters
     - Spare area
   * - ``voxel_bank``
     - Logic band, 664 x 1043 um
     - 2 columns (pitch 320 um), 6 rows 201 um apart, 2-3-2-3-2-3 points from the south
     - 15
     -
   * -
     - Two pin channels, 696 x 57 um
     - One row each, 3 and 2 points (the band's west column reaches the east end of one)
     - 5
     -
   * -
     - Level
     -
     - 20
     - 4,754 um², 3.65% of 130,279 um²
   * - ``snook_cp``
     - Band, 2761 x 650 um less the SRAMs and the blockages at the channel's crossing, in 8 regions
     - One grid each
     - 35
     -
   * -
     - South channel, 28 um wide, free rows below the stagger lines and the rows kept clear
     - Two points on the channel's centre line
     - 2
     -
   * -
     - Level
     -
     - 37
     - 8,794 um², 1.87% of 470,855 um²

The derivative's partition has the same logic as ``voxel_bank`` in an outline with about 60% more free rows, and a grid over every free row took 29 clusters, 4.96% of its cell area.
Its clusters therefore cover only where the logic will be (``SPARE_GRID_COVER = logic``): the standard cells at global placement, both L-shaped paths of each wire of every net's spanning tree where the bend lies within 200 um of a cell, and the rows kept clear.
A path's points over an SRAM count at the end of the nearest free row and up to 120 um into it, because repair buffers on wires across a macro stood up to 119 um into the rows at its edge.
The points are the fewest places on the free rows, 10 um apart, that leave all of these within 195 um, found greedily and then thinned by dropping and merging points that others cover.
This gives 17 clusters, 2.97% of the cell area, with every logic cell of the final layout within 196.5 um of a cluster.

Decap
~~~~~

The capacitance between the rails of the kit's decap cells comes from an AC simulation in ngspice of the kit's cell netlist with its MOS models (``make decap-capacitance``, ``scripts/decap/``).
The cell sits between a DC supply with a 1 mV AC part and ground, and C = Im(I) / (2 pi f V\ :sub:`ac`) at 1 MHz, which is the same from 100 kHz to 100 MHz.
The figure leaves out the n-well junction, the wiring and the series resistance:

.. list-table::
   :header-rows: 1

   * - Cell
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``sg13g2_decap_8`` (3.36 um)
     - 33.8 fF
     - 35.5 fF
     - 36.9 fF
   * - ``sg13g2_decap_4`` (1.92 um)
     - 17.1 fF
     - 17.9 fF
     - 18.6 fF

Decap goes in before detailed routing, in the flow's pre-route hook (``flow/common/pre_detail_route.tcl``), after the clock tree and the hold repair.
It takes every free site within 10 um of a clock element, which is every cell with a pin on a clock net: the tree's buffers and inverters, the clock gates and muxes, the stagger lines and every register.
Each run of free sites is cut from its west end into ``sg13g2_decap_8`` slots, with one ``sg13g2_decap_4`` where a ``decap_8`` no longer fits, and a slot is filled when its centre lies within 10 um of an element, nearest first.
The supplies of the new cells are connected at once, and the sites left over get plain fill after routing.
The router's own ``insert_decap`` was tried first, on the partition's globally routed layout: guided by the static drop, it filled 18 rows of the band from end to end (2,853 ``sg13g2_decap_8`` for 100 pF), not the sites beside the tree, so the hook places the decap by query instead.

Placed before detailed routing, the kit's decap cells are clean of rule M1.b (0.18 um Metal1 space): sign-off's ``drc`` passed on both levels of release 2.1 with the decap in.
Earlier releases left decap out of the fill because the kit's decap cells were held to break M1.b among finished wires, and that was not seen on this design.
A fill after routing that took the decap cells first, on release 2.0's routed partition, left no M1.b marker under the kit's main deck, as did the plain fill, because the router draws no Metal1 wire here and its via pads stay within the logic cells, 0.26 um or more from the decap's Metal1.
A Metal1 shape 0.10 um beside a decap finger does break M1.b, so a flow that routes on Metal1 would (``runs/release-2.1.rst``).
Decap is never moved after routing.
Where a post-route step places or resizes a cell (the partition's capacitance repair, the top's stagger trims), the decap under the cell is removed and every other decap cell is fixed before detailed placement, and the supplies are connected again.
The final netlist of each level carries no decap, since the netlist leaves out cells without a signal pin.

Each stagger group's decap is set below beside the charge that the group's clock elements (tree, gates, muxes and registers) draw on one shift edge, the group's power in the shift window of ``make ir-windows`` times the 20 ns shift period over 1.20 V.
These are estimates: the decap of a group is the decap whose nearest clock element is the group's, and dynamic IR drop is not analysed.
A bank group's registers and tree are inside its partition, so its decap is the partition's own; the top holds only its chains' head and tail registers, whose rows are full.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock elements
     - Shift power
     - Charge a shift edge
     - Decap
     - Decap charge at 1.20 V over the edge's charge
   * - Top (``scan_clk_top``)
     - 4,548
     - 15.95 mW
     - 266 pC
     - 16,803 cells, 553 pF
     - 2.5
   * - Ring
     - 852
     - 3.40 mW
     - 57 pC
     - 2,167 cells, 70 pF
     - 1.5
   * - Each bank, in its partition
     - 1,378
     - 4.43 mW
     - 74 pC
     - 6,745 cells, 225 pF
     - 3.7
   * - Each bank, head and tail registers at the top
     - 3 to 5
     - 0.03 mW
     - 0.5 pC
     - None
     - 0
   * - Clock root, ahead of the muxes
     - 22
     - 0.05 mW
     - 0.8 pC
     - None
     - 0

RTL freeze
----------

The RTL is frozen at commit 5fa1c86, after the first whole sign-off runs of both levels called for no further change to it.
From then on an RTL change needs a reason from a report, a review or a failing test, and the reason is recorded with the change in its commit message and in the run record that led to it.
The limits set at the freeze plan twice the cells synthesized then (10,800 for the partition and 38,400 for the top), an outline of at most 1,436,000 um² for the partition and a square die of at most 7,958,000 um² with channels of at most 30 um.
The partition was widened by 0.48 um afterwards to bring the channel under 30 um (see `Floorplan`_), which left the RTL as it was.

The 1024-word derivative
------------------------

The derivative is a second design in the same sources, with a grid of 32 x 32 x 16 voxels in 1024-word memories.
Its levels are the modules ``voxel_bank_1k`` and ``snook_cp_1k``, which wrap ``voxel_bank`` and ``snook_cp`` with ``GRID_Y_BITS`` at 5, so that both designs' LEF macros, Liberty cells and netlists can stand in one chip library.
Every unit takes the grid's y size from that one parameter, whose default of 4 is release 3.0's grid.
The SRAM wrappers and the four partitions are chosen by the parameter in generate blocks, so their instances are named ``g_sram.u_sram`` and ``g_bank.u_bank0`` to ``g_bank.u_bank3`` in both designs, and every name of the derivative's levels starts with the wrapper's instance, ``u_bank.`` in the partition and ``u_core.`` in the top.
``make equiv-release-3.0`` proves release 3.0's partition at the default equal to the RTL of release 3.0's commit; the top's commit handshake and record conversion differ from release 3.0's.
``make VARIANT=1k`` followed by any target builds the derivative, and its constraints are release 3.0's files read after ``clk_period`` 8.70 and ``core_path`` ``u_core.``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
     - Derivative
     - Where it is set
   * - Grid
     - 32 x 16 x 16
     - 32 x 32 x 16
     - ``GRID_Y_BITS``
   * - Lane word, update address
     - 9 and 13 bits
     - 10 and 14 bits
     - ``GRID_Y_BITS + 5`` and ``+ 9``
   * - Lane and ingress SRAM
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, 685.49 x 385.37 um
     - ``sram_2p_512x32``, ``sram_2p_1024x32``
   * - Merge SRAMs
     - two 512 x 32
     - two 512 x 32
     -
   * - Sweep and reset clear per bank
     - 2,048 operations
     - 4,096 operations
     - ``frame_sweep``
   * - Bank record to the merge
     - 28 bits
     - 29 bits
     - ``GRID_Y_BITS + 24``
   * - ``ID``
     - 0x5C
     - 0x5D
     - ``control_ring``
   * - Core clock
     - 7.69 ns (grade) and 8.70 ns
     - 8.70 ns
     -

The derivative runs at the mission's 115 MHz alone.
The 1024-word macro's clock-to-data delay at the slow corner is 7.50 ns at a 0.19 ns clock slew and 10 fF, against 6.63 ns for the 512-word one.
With the 5% late derate, the scan flop's setup of about 0.30 ns and 0.26 ns of uncertainty the read needs 8.43 ns, which leaves 0.27 ns at 8.70 ns before the read clock's planned lateness of 0.25 ns, and is 0.74 ns short at 7.69 ns.
A 130 MHz derivative would need a two-cycle read and a fifth output credit for the sweep, and is not planned.
Every read-data register of the derivative's 19 SRAMs stands at its macro's pins with the bounded late branch of `SRAM read clock`_, and synthesis leaves no logic between the pins and the registers (all 128 lane and 25 ingress read registers).

Sweep bound
~~~~~~~~~~~

A bank sweeps one voxel each cycle, word by word across its four lanes, 4,096 in the derivative (1,024 words in each of four lanes) and 2,048 in release 3.0.
A sweep is counted from the rising edge of ``clk`` that takes the marker to the one that takes the frame's ``pnt_tlast`` record, with every detection of the frame walked before the marker arrives.
Its points leave at once when the output merge takes each record as its bank offers it, which holds while ``pnt_tready`` is 1 and the output buffer has room.
Such a sweep takes 4,123 cycles in the derivative and 2,075 in release 3.0 when no bank holds a voxel of two hits or more.
Every such voxel holds its output credit until the scorer decides or its record leaves, so past the first few, which the four credits absorb, each failing voxel in a bank adds about one cycle and each point about two: 16 failing voxels or 8 points in one bank add 13 cycles, and 32 or 16 add 28 or 29 (``runs/document-figures.rst``).
The bank with the most such voxels sets the length: in the derivative, 1,472 failing voxels over the grid, 375 in the busiest bank, took 4,465 cycles, and 598 points, 155 in the busiest bank, took 4,421.
The benches bound a sweep by its operations plus the 40 cycles of margin that release 3.0's bench allowed for the sweep's start and end, 2,088 cycles in release 3.0 and 4,136 in the derivative, and compute the bound from the grid parameter.
The bound holds for frames in which no bank holds more than 16 voxels of two hits or more, a point counted as two.

Frame-end stall and the ingress buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked rate of 9 cycles per detection holds between frame ends.
At a frame end every bank stops taking updates for its sweep, so over a frame of D detections at the full rate the block takes ``9 + S / D`` cycles per detection for a sweep of S cycles.
For frames within the sweep bound that is ``9 + 4,136 / D`` (10.01 at D = 4,096, against ``9 + 2,088 / D`` and 9.51 in release 3.0).
A full-rate stream is never absorbed across frame ends, only delayed, and each frame end leaves about ``S / 9`` detections in the ingress buffer, 460 for frames within the bound (232 in release 3.0).
With nothing leaving, ingress takes 1,026 words before ``det_tready`` falls: 1,022 in the buffer, whose ready falls while fewer than three words are free, and four read ahead of it.
The buffer is sized to keep release 3.0's tolerance of two full-rate frame ends back to back before ``det_tready`` falls, for frames within the bound: 920 of 1,026 words, against 464 of 514.
Two frame ends whose sweeps together take more than about 9,200 cycles (4,600 in release 3.0) exceed it.
A 512-word buffer would keep one.
The larger macro costs the ingress read 0.91 ns of its margin and 113,517 um² of the band, which the top floorplan below carries.
The throughput bench measures its 9.0 cycles between frame ends, and a derivative case of two frame ends at the full rate checks that ``det_tready`` stays high.

Derivative partition floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of ``voxel_bank_1k`` gave 4,252 logic cells, 93 buffers and 2 ties, 86,330 um² of cells.
Release 3.0's partition placed 1.486 times its synthesized area, which gives about 128,300 um² placed here, and the tree and repairs add 15 to 20%, so the cells take 147,500 to 153,900 um².
With the four SRAMs' 1,056,669 um² at 52% the core needs 2.316 to 2.328 mm², about 1737 x 1336 um at 1.3:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Reason
   * - Width
     - 1732.80 um
     - The partition plus one channel is 24 strap pitches (24 x 73.44 - 29.76), so that every copy lands on the top's strap lattice; 25 pitches would leave the core under 50% full
   * - Height
     - 1334.34 um
     - 1732.80 / 1.3 is 352.6 rows of 3.78 um, taken as 353
   * - Aspect, utilization
     - 1.299:1, 51.5% placed and 51.9% routed
     - Core 1727.04 x 1326.78 um, 2.88 um in from the sides and 3.78 um from the top and bottom
   * - Die area
     - 2,312,144 um²
     - The goal on ``die_area_um2`` of ``voxel_bank_1k``, at most 2,313,000 um²

The four SRAMs stand in two rows of two at the north-west (outer) corner, all in R0 with their pins down and 4.27 um apart on the site grid, so that their Metal5 grids stay apart.
Lanes 0 and 2 sit on the core's top row over one pin channel of 79.57 um (15 free rows) that opens to the east, and lanes 1 and 3 face the south band directly.
The logic lies in an L along the south (466 um high) and east (342 um wide) sides, with the pins at the south-east corner as in release 3.0.
The plan's two facing pairs side by side crowd all four lanes' logic into one channel mouth, and at global route they took 1,138,545 um of wire with 4,580 tracks over, against 783,823 um and 2 tracks over for the chosen rows with the first settings (668,930 um and 195 over against 641,652 um and none with the final ones).
Three settings follow from the congestion report.
The stock macro stage's halos closed lane 0's part of the channel to placement, so ``MACRO_PLACE_HALO`` is 0 and the partition's own keep-outs stand.
Metal2 to Metal4 are blocked in the 4.27 um gap and in the die's west margin beside both rows, because the router took those passages of a few tracks and overflowed them.
The rail via stacks have at most four cuts, as the top's grid has, because the channel's mouth lies under two TopMetal1 straps.
The scan chains and the pre-route settings are release 3.0's scripts, which the derivative's level folder links to.

Derivative top floorplan and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's scripts are release 3.0's, with a core path (``CORE_PATH``, empty for release 3.0 and ``u_core.`` for the derivative) in every instance name, the partition master read from its instance and each SRAM sized by its own master; release 3.0's floorplan, grid, placed, tree and final DEFs are byte for byte those of the scripts before that change.
The derivative's level folder ``flow/snook_cp_1k`` links to them and has its own settings, its own step before the tree and its own step after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Reason
   * - Die
     - 3554.88 um square, 12,637,172 um²
     - Two partitions of 1732.80 um and three channels of 29.76 um; the goal on ``die_area_um2`` of ``snook_cp_1k`` is at most 12,638,000 um²
   * - Band between the partition rows
     - 824.04 um
     - What the two partition rows leave of the core's 924 rows
   * - Ingress SRAM
     - (149.76, 1791.72), R0
     - The band's west end, by the detection port, pins down toward the band's logic
   * - Merge SRAMs
     - (2719.20, 1791.72) R0 and (2719.20, 1375.92) MX
     - The band's east end, by the point port, facing each other; the band is free of SRAMs from 835 to 2719 um
   * - Feed points on TopMetal2
     - VDD at x 345.36, 1079.76, 1740.72, 2475.12, 3209.52 (y 3546.88); VSS at x 382.08, 1116.48, 1788.94, 2438.40, 3172.80 (y 3532.88)
     - Where a strap of each rail crosses its bar in the north moat, about 710 um apart

The north SRAMs' pin edges stand on one row line, so that the merge SRAM's read registers sit in rows that end at the SRAMs, since a row crossing the 1024-word macro could not be cut and its rails ran over the macro.

The clock tree of the derivative is built and checked on the wires that global routing will give it, which is the fix for release 3.0's 183 hold buffers behind the partitions' outputs into the merge.
Before the tree the clock trunks (the tree's nets that reach no register or macro) are set to Metal4 to TopMetal1, the layers on which they are routed, so that the tree's estimate of the top tree (0.871 ns) meets the routed delay (0.865 ns).
After the tree the step globally routes the layout, times each partition's hold into and out of it at the fast corner on those routes, and puts up to two kept ``sg13g2_dlygate4sd3_1`` on the functional clock leg of the partition's clock mux until the two margins are about even.
The shift clock and its stagger are left as they are.
The repairs of setup and hold then run on the routes.
A hold buffer is counted behind a partition's outputs when tracing back from it through buffers and delay cells reaches a partition output pin first, which gives release 3.0's 183 (61, 58, 42 and 22 by bank).

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers behind partition outputs
   * - Release 3.0's top
     - 183
   * - Derivative, release 3.0's tree method
     - 221
   * - Derivative, tree built and checked on the routes
     - 38, all behind bank 0

The flat timing run (``make flat-timing``) and the top's own sign-off now take the port delays from the same clock reference pins.
With the partitions linked as netlists, the mean register arrival that the constraints take for the reference had counted the partitions' registers too, and fell on a late read register inside a partition (0.859 ns at the fast corner), while sign-off, which reads the partitions as Liberty macros, took ``u_pass_bus.stage_west[77]`` (0.933 ns).
That put the pass-through bus's hold at +0.001 ns in flat timing against +0.070 ns in sign-off.
``scripts/flat_timing.tcl`` now reads each clock's reference pin from sign-off's constraints of the same mode and corner, and fails if they are missing; on release 3.0's layout the same end reads +0.074 ns against sign-off's +0.073 ns.

Every clock net of the derivative's top that spans 200 um or more is routed first, with a bound on its length of its span times 1 + 0.1 per pin after the first, plus 100 um.
Global routing starts with about 7,000 tracks of overflow in the band's middle, where the channel meets the band and every partition's pins and both trees come together, and the rounds that clear it had once taken the ring tree's 1.26 mm trunk 5.2 mm round a partition, which put the ring's registers 0.6 ns late at the slow corner and broke the shift port skew (``runs/derivative-clock-trunks.rst``).

The stagger lines are trimmed for the derivative's trees after routing, as in release 3.0.
The derivative's channel trunks from the south muxes are 1 to 1.9 mm long, and their routed delay moved by up to 0.3 ns from one global route to the next, so the window is the tightest of the stagger's figures (see the release note).

Power estimate
~~~~~~~~~~~~~~

No power goal is set for the derivative before its layout, so its power is estimated from the SRAM Liberty at the typical corner and release 3.0's measured power, and then measured by sign-off.
A read costs 48.27 pJ in the 1024-word macro against 36.01 pJ in the 512-word one, a write 58.92 against 42.32 pJ, and leakage is 0.64 against 0.32 uW.
Every lane update is one read and one write, so a lane's SRAM energy rises by 1.37 times.
Release 3.0's partition spent 2.15 mW of its 5.85 mW in its four SRAMs at the mission's workload, so at the same activity the derivative's partition takes about 2.94 mW there and 6.6 mW in all.
The top's ingress SRAM rises from 0.07 to about 0.10 mW, and the top's own trees and wires grow with the die by about a tenth, so the derivative's top is estimated at about 41 mW against release 3.0's 36.47 mW, with about 14 mW of its own.
These are estimates, and the figures that sign-off measures stand in the release note.

Releases
--------

Release 1.0 (commit d6809e2) is the first signed-off design.
Release 1.1 (commit 6d46904) emits a voxel only when it has at least two hits.
It was made as an ECO on release 1.0's routed partition that moved one gate input and routed two nets again.
Its RTL, model, case generator, cases and benches came as patches applied to a copy, and the top's own layout was not touched.

Release 2.0 is a base-layer revision of both levels whose only job is to take out the power of registers that are clocked while idle (see `Clock gating`_).
Its function is release 1.1's, which the main line now carries in its own sources, and every target of release 1.0 holds.
The floorplan, outline, pins, channels, power grid and scan structure are release 1.0's, and both levels are synthesized and laid out again.

Release 2.0 is commit 7964297.
Release 2.1 (commit e13768c) is a base-layer revision of both levels that adds spare clusters and decap (see `Spare cells and decap`_), with release 2.0's function, RTL, benches, cases, constraints, floorplan, pins, power grid and scan chains, and every target of release 2.0.
Release 2.2 (commit 785aad1) drops near-range detections, made as a metal-only ECO on release 2.1's routed top from one spare cluster (see `Near-range ECO`_).
Release 3.0 is a base-layer revision of both levels that carries release 2.2's rule in its sources and adds the 130 MHz grade (see `Clocks, modes and resets`_, `Ray engine`_ and `SRAM read clock`_), laid out once at 7.69 ns and signed off at both periods.
Release 4.0 (commit 9609935) adds the derivative (see `The 1024-word derivative`_).
After it, the main line loads each commit once across a core reset and converts every record with the settings that judged it (see `Control ring`_ and `Output merge`_), in both designs, with both tops laid out again and the partitions as released.

Releases 1.0 to 2.2 stay buildable from their commits.
``make release-1.0`` to ``make release-2.2`` check the commit out into a worktree under ``build/releases``, run that commit's own layout targets at 8 threads (the count that its DEFs were recorded at, since the router's result depends on it), and compare the final DEFs with ``runs/release-defs.sha256``.
Each release's sign-off and hand-off are then made with that commit's own targets in the worktree.

Near-range ECO
--------------

Release 2.2 changed the top in metal only, on release 2.1's routed database, and left the partition as released.
Its sources were release 2.1's with patches under ``eco/near_range``, and its ECO scripts and targets stand in commit 785aad1, from which ``make release-2.2`` rebuilds it; from release 3.0 the rule is in the main line's sources.
This section describes that ECO as built.

Edit
~~~~

``scripts/eco_edit.py`` computes the edit from the patched netlist.
It compares the registers that reach each register and clock-gate input in the 2.1 netlist and in the patched synthesis: exactly two inputs gain ``s1_range[11:4]`` (``s2_valid``'s next state and ``u_s2_gate``'s enable), and no input gains anything else.
In the 2.1 netlist one AND gate of ``s1_valid`` and ``front_advance`` feeds both, so one pin moves from ``s1_valid`` to the new term.

The term ``s1_valid & (s1_range[11:4] != 0)`` is built from the nine cells of one spare cluster, with joined inputs:

.. list-table::
   :header-rows: 1

   * - Cell
     - Inputs
     - Output
   * - ``nor_a`` (NOR2)
     - bits 4 and 5
     - ``eco_near_range_4_5_n``
   * - ``nor_b`` (NOR2)
     - bits 6 and 7
     - ``eco_near_range_6_7_n``
   * - ``nand_a`` (NAND2)
     - the two above
     - ``eco_near_range_low`` (bits 4 to 7 not all zero)
   * - ``aoi`` (A21OI), A1 and A2 joined
     - bit 8 on A1 and A2, bit 9 on B1
     - ``eco_near_range_8_9_n``
   * - ``mux`` (MUX2), A1 joined to S
     - bit 10 on S and A1, bit 11 on A0
     - ``eco_near_range_10_11``
   * - ``inv_a`` (INV)
     - the above
     - ``eco_near_range_10_11_n``
   * - ``nand_b`` (NAND2)
     - ``eco_near_range_8_9_n`` and ``eco_near_range_10_11_n``
     - ``eco_near_range_high`` (bits 8 to 11 not all zero)
   * - ``oai`` (O21AI)
     - low and high on A1 and A2, ``s1_valid`` on B1
     - ``eco_near_taken_n``
   * - ``inv_b`` (INV)
     - the above
     - ``eco_near_taken``, which replaces ``s1_valid`` at the AND gate


The ECO stage (``flow/snook_cp/eco_near_range.tcl``) finds the registers, the load and the clusters by query on release 2.1's routed database.
It takes the complete cluster whose centre is nearest the nine registers in sum, ``spare_r0_c3_1`` at (1243.7, 1213.5) um, which lies 38 to 99 um from the eight range registers and 134 um from ``s1_valid``.
It clears ``dont_touch`` on the nine cells that it takes and on the three tie nets whose loads change (``tie_1``, ``tie_2`` and ``tie_3``), moves each used input off its tie net, and leaves the buffer, the delay cell, the XOR and the flop tied and open.
The cluster's ``tie_2`` net keeps its tie cell and no load.
No cell is added, removed, resized or moved, so the base layers, fill and decap are release 2.1's.
Run again on its own output, the stage stops, because the load no longer reads ``s1_valid`` (``make eco-again``).

Routing
~~~~~~~

The 21 touched nets (nine new nets, the eight range bits, ``s1_valid`` and the three tie nets) are routed in a session of their own (``flow/snook_cp/eco_route.tcl``).
It reads the patched DEF, holds every other net as special wiring with its exact shapes, and keeps a blockage around each wire of a net with a non-default rule, because the router keeps only the default spacing from special wiring.
Global and detailed routing then run on Metal2 to Metal4, with antennas cured by metal bridges alone, since no diode can be added.
The session fails on any change to a held net or a cell, on a router marker or an open on a touched net, on a touched shape above Metal4 and on an antenna violation.
``scripts/eco_splice.py`` puts the touched nets' wiring into the patched DEF and checks that every other line is unchanged.
The new wiring is 1,171 um on Metal2 to Metal4 (the longest net, ``s1_valid``, 198.5 um), with no marker and no antenna violation.

The changed masks are Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4, by a layer-by-layer comparison of the 2.1 and 2.2 top GDS (``make eco-masks``), where Metal1 changes only in the via pads.
Every other layer, the partition's GDS and every cell's own layout are unchanged, and the top's LEF equals release 2.1's pin by pin.

Timing and checks
~~~~~~~~~~~~~~~~~

The edit is timed like any logic of the top, by ``snook_cp_eco``'s sign-off with release 2.1's partition views.
Its worst setup path (``s1_range[10]`` to ``u_s2_gate``'s enable) has +6.150 ns at the slow corner and its worst hold path +0.396 ns at the fast corner, and the gating check at ``u_s2_gate`` has +5.113 ns setup and +0.512 ns hold (``make eco-paths``), so the cluster's delay cell stays a spare.
The chains, their order, the scan definitions and the stagger are release 2.1's.

After the ECO the nine used spares are functional logic.
``make spare-check-eco`` lists them, holds every unused spare to the tie, open and fanout rules and every used one to no open input, and reports the complete clusters' coverage (258.9 um) and the spares' share (1.87%) as figures, since those targets bind a base-layer release.
``make spare-check-eco-fault`` shows the check failing on a used spare with an input left open, and the hand-off's spare list leaves the used cells out.
