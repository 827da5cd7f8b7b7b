Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from the statement of work and the plan alone.
They worked concrete cases through it and reported only faults that they could show.
A second reading of the plan and the statement of work added cases S1 to S5.
Each row gives the failing case, its severity, the fix now in the design or the reason for none, and the test or run that covers it.
The last column says where that test stands; a row whose test has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The frame-end token used its own port and bypassed the bank's update FIFO. The last update of frame k, still queued, would be written after the sweep had zeroed its voxel and leak into frame k+1, and next-frame updates already queued would read voxels not yet cleared.
     - High
     - The token travels in band on the update channel and takes a credit and a FIFO entry. The sweep starts when the token reaches the FIFO head, its operations go through the lanes with forwarding, and later updates wait until the last zero is written. The end-of-sweep record follows the bank's last point in band.
     - Top bench run ``frame_edge`` and bank bench run ``sweep_edge``, both passing
   * - R2
     - In shift, the scan flops' D checks do not depend on scan enable, so the functional paths from the top into a partition several stagger steps later missed hold by up to 7.5 ns, and padding them would break the functional period.
     - High
     - A hold-only false path in the shift constraints from ``scan_clk_top`` through the partitions' functional inputs, with its reason. Setup, scan and lockup paths stay timed. The scan shift simulation with the functional inputs toggling is the proof.
     - Shift-mode timing at the top (pass, hold +0.080 ns fast), flat timing (pass, hold +0.027 ns fast, once the exception passes through the partitions' pins there), and the scan shift simulation with the functional inputs toggling (pass on all 20 chains)
   * - R3
     - Partition scan ports were timed against their own staggered group, which carried the stagger into the 10 ns port budget (``scan_out[19]`` missed by up to 1.7 ns at slow, ``scan_in[19]`` hold by 3.7 ns at fast).
     - Medium
     - Every chain starts and ends at a top register by the south ports. Case S1 changes the clock of those registers from the partition's group clock to the top group's clock.
     - Shift-mode timing at the top (pass) and the chain order written by the flow; the floorplan check holds every partition chain to head register, lockup latch, bank chain and tail register
   * - R4
     - ``scan_en`` switched the clock muxes while staggered pulses were still in the delay lines, which cut the last shift pulse of bank 3 and lost a bit in each of its chains.
     - Medium
     - ``scan_en`` changes only with the clocks low and at least one shift period after the last ``scan_clk`` rise. The interface description states the rule.
     - Scan shift simulation of a shift, capture and shift sequence with slow-corner line delays: passes, and the runs that let ``scan_en`` fall 3 ns after the last edge or rise 11 ns after a stray one fail as the rule predicts
   * - R5
     - With a threshold of 0 or below, every untouched voxel scored 0 and passed, so a frame emitted all 8,192 voxels, 16 times the output buffer.
     - Medium
     - A voxel is emitted only with at least one hit and a score at or above the threshold.
     - Top bench run ``thresholds`` and bank bench run ``thresholds``, both passing
   * - R6
     - A sweep of all four lanes at once was the real functional power peak, about 144 mW against 36 mW for the specified stream, so the IR case missed it.
     - Medium
     - The sweep issues one word per bank per cycle, lanes in turn, so that it matches the peak update stream. The IR analysis also covers the sweep window.
     - IR analysis of the sweep window (``make ir-windows``, layouts of 8563370): it draws 65.2 mW against 70.6 mW for the stream and 87.5 mW in shift, so it is not the peak; the top's drop stays under its 1.3% share in every window (0.464% at most, sweep VDD scaled to the peak)
   * - R7
     - The stagger step window was miscomputed: four steps at the slow corner exceeded 10 ns, and a line of exactly 1.0 ns could give a first step of 0.89 ns once the top's tree and the partition's clock path scale differently.
     - Medium
     - Each line has a trim, chosen on the routed top after the stagger is measured at both corners, for the widest margin over 1.0 ns fast and under 10 ns slow. With r of about 2.3 the window is 1.00 to 1.08 ns per step.
     - Stagger spacing script at both corners on the routed top of 8563370, on sign-off's parasitics: steps 1.057 to 1.090 ns fast, all groups within 9.905 ns slow (``runs/stagger-trim-on-the-routed-top.rst``)
   * - R8
     - The partition was sized from the synthesized netlist, but scan, the clock tree and repairs take the final utilization from 52% to about 58%.
     - Medium
     - Utilization is measured on the final layout, and the outline is set from the first full pass.
     - Utilization on the routed partition: 51.9% at 1.299:1, with the outline set from the first full pass
   * - R9
     - Choosing the number of ray engines by cell count can cut throughput: a partition 5% over its estimate makes three engines the nearest fit, at 11 cycles per detection.
     - Medium
     - Kept as the statement of work sets it. The throughput goal follows the chosen number, and the banks' power peak comes from the partition's own one-update-per-cycle workload.
     - The first synthesis's cell-count record (four engines kept) and the bank bench run ``workload``, passing
   * - R10
     - The update three ahead writes a word on the same edge on which this update reads it, and the SRAM states no read-during-write behaviour.
     - Low
     - Port A's memory enable is dropped on that match, and the forwarded value is used.
     - Bank bench run ``collide`` and top bench run ``collide``, both passing
   * - S1
     - The test controller clocks every scan port from the one ``scan_clk``, but the first and last registers of bank 3's chains were clocked four stagger steps later. At the fast corner the entry register takes the next bit 4.4 ns after the controller changed it, and at the slow corner ``scan_out[19]`` leaves 0.5 ns of the period. Sign-off stayed clean because each port was timed against its own staggered group.
     - High
     - The first and last register of every chain is on the top group's clock, and a lockup latch, open while that clock is low, follows the first register of each partition chain. Every scan port is timed against ``scan_clk_top``.
     - Built into the chain stitching and the shift constraints; shift-mode timing at the top and the scan shift simulation pass
   * - S2
     - Per-frame origin and direction vectors had no defined path or switching point, so detections queued in the ingress buffer could be placed with the next frame's orientation.
     - Medium
     - Geometry is committed over the ring and held as pending. Each frame takes the pending geometry when it starts, after the previous frame's updates have left for the banks, and waits for a commit if none is pending. Points are converted with settings only, so they never depend on the next frame's geometry.
     - Top bench run ``config``, passing
   * - S3
     - The effect of resetting one clock domain alone was undefined. Banks that read the ring registers directly would score with reset weights after a ring reset, and a core copy would be lost after a core reset with nothing to reload it.
     - Medium
     - The core holds its own settings, loaded only by the commit handshake. A ring reset leaves them unchanged. After a core reset the core asks the ring for its committed set again, and the banks take no update until their clear has ended.
     - Top bench runs ``reset_core`` and ``reset_ring``, both passing
   * - S4
     - No rule covered detections and walks that leave the voxel grid, so coordinates could wrap into the 13-bit address and land in unrelated voxels.
     - Medium
     - Coordinates keep their full width. A detection whose hit voxel is outside the grid is dropped, and a walk ends when it would leave the grid.
     - Top bench run ``edges``, passing
   * - S5
     - The ``scan_en`` rule asked only for ``scan_clk`` and ``clk`` to be low. Switching while ``ring_clk`` is high gives the ring registers a spurious rising edge as their clock moves from the low scan clock to the high ring clock.
     - Medium
     - ``ring_clk`` must also be low whenever ``scan_en`` changes. The interface description states it for the test controller.
     - Scan shift simulation with ``ring_clk`` high when ``scan_en`` falls: chain 0, which holds the ring registers, loads wrong, as the rule predicts

Release 1.1 ECO review
----------------------

The plan for the two-hit rule was reviewed in the same way, from the statement of work and the plan's section on the ECO, with the released documents, RTL and benches for reference.
No fault was found in the bank's behaviour under the new rule: forwarding, saturation, the clear after a core reset and the early credit release were worked through.
The faults lay in what surrounds the change.
The configurations, targets and records named in these rows are those of release 1.1's commit (6d46904), and left the main line when the two-hit rule was folded into its sources.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The released test cases rest on one-hit voxels. 1,680 of the 2,411 expected records of the top's cases have ``hits`` = 1, so under the new rule ``config`` emits nothing (its commits of ``PITCH`` and ``BASE`` reach no record), ``thresholds`` falls from 188 records to 19 and ``backpressure`` from 740 to 40, far below the 512-record buffer it must fill. Regenerating the expected outputs alone empties the tests.
     - High
     - The case generator and the stimuli are patched with the RTL. Every voxel meant to be emitted gets at least two hits, each case keeps its purpose and roughly its record count, and one-hit voxels are placed on purpose next to emitted ones.
     - The ECO benches of both levels, passing (the partition's new run ``two_hits`` among them), with each case's record count in 1.0 and 1.1 in ``runs/eco-two-hits.rst``
   * - E2
     - The frozen design descriptions point the ECO's checks at release 1.0. A configuration that takes ``designs/voxel_bank.json`` runs the bench and the RTL check on the released ``frame_sweep.v``, so the RTL check fails against the ECO netlist and the bench tests 1.0. The interface description still said that ``hits`` is at least 1.
     - High
     - Each ECO configuration has its own design description that lists the patched copy's RTL, bench and cases. The interface description and the specification describe release 1.1 and state the 1.0 rule where it differs.
     - The design, bench and RTL checks of ``voxel_bank_eco``, passing on the patched copy and the ECO netlist
   * - E3
     - The top could pass while simulating the 1.0 banks. ``snook_cp_eco`` with the released description simulates all four banks with the 1.0 rule against the 1.0 cases and passes, and its levels check takes the ECO partition's run by its GDS without seeing that the top's RTL is the old one.
     - High
     - ``snook_cp_eco`` lists the patched RTL and cases, and names the ECO partition's run for its levels check.
     - The fault ``one_hit_rule``, which puts the 1.0 rule back into the copy, fails the bench of both ECO configurations
   * - E4
     - The frozen flow cannot merge the ECO partition without rebuilding the top. The top's stages depend on the partition's abstract folder and its merge reads the partition's GDS, so an ECO that wrote there would make ``make`` rebuild the top from its floorplan, and the 1.0 top would no longer find a passing partition run for the GDS that it merges. Written elsewhere, nothing merges it and the hand-off ships 1.0 views.
     - High
     - The ECO writes into its own build folder. ECO-only targets merge the top's GDS and write the hand-off views from it, and the released rules and folders are untouched.
     - ``make signoff`` from a clean checkout, passing both 1.0 and both ECO configurations with the 1.0 final DEFs equal to their checksums (``runs/release-1.1.rst``)

Release 2.0 power review
------------------------

The plan for clock gating was reviewed in the same way, from the statement of work and the plan's section on release 2.0, with the released RTL, constraints, documents and power figures for reference.
Lane forwarding with gated write and history words, glitch-free mode switches through the latch-based gate, shift timing of the new enables, the stagger, the IR, hold-cell and chain margins, and utilization were worked through and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The top's power target could be met without gating the top. The top's 56.64 mW is its own 19.72 mW plus four partitions at 9.23 mW, and partitions at 6.40 mW each, reachable from the lanes alone, meet 45.3 mW with ingress and the output merge untouched. The ray engines' named group saves nothing, because their products are gated already and the rest load on ``take | step``, true in 33 cycles of 36.
     - Medium
     - A second goal holds the top's own logic, ``power_mw - macro_power_mw``, to at most 15.7 mW (80% of 19.64 mW). In the engines only the per-axis groups, which load on their own steps, are gated.
     - The goals of the ``snook_cp`` sign-off run, and the table by group in ``runs/power-recovery.rst``
   * - P2
     - The load condition taken from the stage's valid bit is one cycle late. With ``read_data`` enabled by ``modify_valid``, an update in a lane that was idle the cycle before finds ``modify_valid`` low on the edge that should take the SRAM's word, keeps the previous read, and the modify stage writes another voxel's count plus one. Settings copies enabled by ``candidate_valid`` keep the old threshold for the first candidate after a commit between frames.
     - Medium
     - Each enable is the condition for a new value on that edge: the input of the valid bit that travels with the stage's fields (``read_valid`` for ``read_data``, which is registered on the edge that moves an operation into the modify stage), and for the settings copies the load of the candidate stage, whose cycle is the one that reads them.
     - The locked cases ``config``, ``thresholds`` and ``conflicts`` and the partition bench's lane runs, passing on the RTL and in sign-off's gate-level runs of the synthesized and final netlists
   * - P3
     - A release commit's own make does not rebuild its recorded DEFs. At d6809e2 the Makefile defaults to 4 threads, the recorded DEFs came from 8, and the router's result depends on the thread count, so the checksum compare fails.
     - Low
     - ``make release-1.0`` and ``make release-1.1`` check the commit out into a worktree and run its own targets at 8 threads (``voxel_bank.final``, ``voxel_bank.abstract``, ``snook_cp.final``, and ``eco-partition`` for 1.1), then compare the final DEFs with ``runs/release-defs.sha256``.
     - ``make release-1.1``, all three final DEFs equal to their checksums (``runs/release-rebuild.rst``)
   * - P4
     - The plan named the wrong window as the IR limit. Release 1.0 measured shift at 87.45 mW against 70.60 mW for the functional window, and gating lowers the functional windows only, so shift stays the largest.
     - Low
     - Shift decides IR, changed only by the added gates and the tree's balancing buffers.
     - ``make ir-windows`` on the release 2.0 layouts (``runs/power-recovery.rst``)

Release 2.1 spare cell and decap review
---------------------------------------

The plan for spare cells and decap was reviewed in the same way, from the statement of work and the plan's section on release 2.1, with the released flow scripts, own checks, hand-off scripts, documents and layout figures for reference.
The cluster's area, the utilization check, the final netlist's removal of decap, decap leakage, the static IR windows, the stagger and the chain balance were worked through and found sound.
The rows below carry the plan's numbers S1 to S5, which are not those of the release 1.0 rows above.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The hand-off's chain trace takes every instance with an ``SCD`` pin as a scan register and fails on each one that it did not trace, so the spare flops (20 in a partition, 37 in the top) stop ``make handoff`` before its manifest.
     - High
     - Every own script that counts scan registers, chains or hold cells leaves the spares out by their name prefix, and the spare check holds each spare flop's clock on a tie cell and every spare pin off the clock nets.
     - ``make handoff`` and ``make handoff-check`` of release 2.1, and the spare check on both final layouts (``runs/release-2.1.rst``)
   * - S2
     - The top's coverage cannot be met if clusters skip the channels. The south channel holds the chains' head and tail registers, the clock muxes, the stagger lines and the port repeaters, over 1,000 um below the band.
     - High
     - Clusters also stand in the free rows of the channels, away from the stagger lines, their trims and the muxes, and the rows kept clear must be within reach as well.
     - The coverage figure of the spare check on the top's final layout
   * - S3
     - A reach of 150 um does not fit the partition's area budget: at least 22 clusters, 3.9% of the partition's cells, against a share of 3%.
     - High
     - A reach of 200 um at both levels on a staggered grid over the band and the pin channels, and a share of at most 4%.
     - The coverage and area figures of the spare check at both levels
   * - S4
     - One tie pair a cluster breaks the fanout limit: 28 inputs on two tie cells give a tie net at least 14 loads against the library's limit of 8.
     - Medium
     - Four tie cells a cluster, at most eight loads each, checked on each level's final layout as well as after placement.
     - Sign-off's ``electrical`` check and the spare check on the final layouts
   * - S5
     - The partition's capacitance repair and the top's stagger trims run detailed placement after detailed routing, which would push decap cells among finished wires, where the kit's decap breaks rule M1.b.
     - Medium
     - The post-route steps remove the decap under each new, resized or trim cell and hold the rest in place before detailed placement, then connect the supplies again.
     - Sign-off's ``drc`` at both levels

Release 2.2 near-range ECO review
---------------------------------

The plan for near-range blanking was reviewed in the same way, from the statement of work and the plan's section on release 2.2, with the released RTL, documents, cases, run records and spare scripts for reference, and each reviewer traced the released ingress front end in a short simulation.
The range test, the seven detections of ``edges`` below range 16, the tie-low-only clusters, the count of seven changed masks, the electrical limits on the edit's nets and the hold margin of its path were worked through and found sound.
The rows below carry the plan's numbers N1 to N6.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The drop is decided where the range registers already hold a later detection. With words 0x0000000C, 0x00000100, 0x00000200 and 0x0000000C back to back, ``s2_range`` holds 0x100 at the first word's gather and 0x00C at the third's, so a test at the outside-grid drop keeps the near word and drops the far one.
     - High
     - The test is taken at the entry to the second stage, where each slot still holds its own range: the slot's valid becomes ``s1_valid & (s1_range[11:4] != 0)``. Markers never issue, so frame ends are kept.
     - Case ``near_range`` (those words twice, behind far walks, with one far hit a voxel) in the ``collide`` run of ``snook_cp_eco``'s bench on the patched RTL and in its gate simulation of the ECO netlist; sign-off's ``equiv`` of the ECO netlist with the patched RTL's synthesis. A probe that took the test one stage later failed ``near_range``.
   * - N2
     - With only the valid changed, ``u_s2_gate`` still opens on a near slot and its 36 registers load, so either equivalence fails against an RTL patch that follows the gating rule or the patch breaks that rule.
     - Medium
     - The same term replaces ``s1_valid`` in the gate's enable. In release 2.1's netlist one AND gate feeds both the valid and the enable, so the ECO moves one pin.
     - Sign-off's ``equiv`` (clock gates proved as enables) and the gating checks at ``u_s2_gate`` in every mode at both corners (``make eco-paths``: +5.113 ns setup, +0.512 ns hold)
   * - N3
     - Release 1.1's routing method cannot keep the ECO below Via4: a global route can take a new net to Metal5, and a whole-top detailed route moves neighbouring nets and clock trunks.
     - Medium
     - The touched nets are routed in a session from the patched DEF with every other net held as special wiring and Metal4 as the top layer, and their wiring is spliced into the patched DEF.
     - ``snook_cp_eco``'s ``frozen`` check (layers from Via4 up and base layers unchanged, 21 nets rerouted), ``drc``, ``lvs`` and ``antenna``, and ``make eco-masks``
   * - N4
     - The spares to be reconnected are ``dont_touch``, so moving an input off its tie net stops with the router's dont-touch error.
     - Low
     - The ECO clears ``dont_touch`` on the nine spares that it takes and on the three tie nets that it edits, and on nothing else.
     - The ECO stage's log and ``make spare-check-eco``
   * - N5
     - A dropped word still takes three issue cycles, so the stream far, near, near, near at full input rate runs at 12 cycles per far detection against 9.
     - Low
     - The specification states that a dropped detection costs the three issue cycles of an outside-grid one and that the rate of 9 cycles applies to streams whose detections make 33 updates.
     - The ``collide`` run with ``near_range`` appended and ``+far_figure``: 12.00 cycles per far detection, beside ``workload`` at 9.00
   * - N6
     - An edit spread over three clusters has 600 um wires, since nine inputs mapped role by role need five NOR2 gates.
     - Low
     - The edit fits one cluster with joined inputs (nine cells), which leaves its buffer, delay cell and XOR.
     - The ECO record's list of spares used, 38 to 134 um from the registers (``runs/eco-near-range.rst``)

Release 3.0 speed grade review
------------------------------

The plan for the 130 MHz grade was reviewed from the statement of work, the whole plan, the locked limits of both grades and the released repository, and each fault was checked against the kit's Liberty, the locked benches and the run records.
The rows below carry the plan's numbers G1 to G4.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The SRAM read budget took 0.10 ns of register setup, but the capturing scan flop ``sg13g2_sdfrbpq_1`` needs about 0.30 ns at the slow corner, so the read needs 6.96 + 0.26 + 0.30 = 7.52 ns and leaves 0.17 ns at 7.69 ns against a 0.14 ns spread of register clock arrivals, and registers at the pins alone do not close it.
     - High
     - Every read-data register of the 19 SRAMs is placed at its SRAM's read-data pins before global placement, fixed and with no buffer on its data net, and its clock branch gets a late arrival of 0.25 ns, bounded at 0.50 ns by the slack of the stage that it launches.
     - ``make read-clock-check`` and ``make read-clock-check-top`` at both corners, and the ``slack`` check of ``voxel_bank_130`` and ``snook_cp_130`` (``runs/read-clock.rst``)
   * - G2
     - A lane stage ahead of the modify stage makes the sweep take 5 cycles per 4 voxels (2,560 against the locked partition bench's 2,088), and a stage inside the loop leaves the fourth forwarding distance untested.
     - Medium
     - No lane stage was added; the read wire is handled by placement and the clock (G1).
     - The locked partition bench's sweep run in ``bench`` of ``voxel_bank_130``
   * - G3
     - The engine's step loop (``x_term`` compares, ``x_first``, the axis gate's enable, the crossbar's accept through ``advance``) reads -0.69 ns at 7.69 ns before repair, and a pipeline stage would halve the walk rate.
     - Medium
     - A two-entry output buffer per engine makes ``advance`` a register, and the term compares are registers computed one step ahead; the gate enables stay their registers' load conditions.
     - The ``slack`` check of ``snook_cp_130`` (engine ends +0.667 ns, axis gate enables +2.642 ns), ``workload`` at 9.00 cycles per detection, the engine's walk bench (``runs/engine-loop.rst``)
   * - G4
     - At 130 MHz a partition's functional window (about 12.9 mW) passes its shift window (12.65 mW), so the shift window is no longer the peak of every level.
     - Low
     - The IR windows take the peak per level, the workload runs at 7.69 ns for them, and the partition's share stays under the 17.0 mW peak from which it was scaled.
     - ``make ir-windows`` at the grade's power (``runs/release-3.0.rst``)

Release 4.0 derivative review
-----------------------------

The plan for the 1024-word derivative was reviewed from the statement of work, the whole plan, the locked limits of the six configurations and the released repository.
The rows below carry the plan's numbers D1 to D3.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan changed the model, the case generator and the benches without saying what became of the lock, which held release 2.2's benches, cases and model. The partition bench bounds the sweep at 2,088 cycles (2,048 + 40), so every frame-end sweep and every sweep after a core reset of the derivative (4,096 + 40 = 4,136 cycles) would fail it, and voxels with ``iy`` from 16 to 31 need new expected outputs.
     - High
     - The lock holds the six configurations' limits alone. Every figure that depends on the grid is derived once in the specification (`Sweep bound` in the specification) and computed from the grid parameter in the benches. Release 3.0's cases and expected outputs stay byte for byte as released, and the derivative's cases are new files under ``tests/cases/1k``.
     - ``signoff run --only lock,design,bench`` on all six configurations in ``make ci``, the sweep runs of both partitions' benches, and ``make cases-check``, which fails on any change to release 3.0's 32 case files
   * - D2
     - The plan sized the 1,024-word ingress buffer by one frame end's backlog as a share of the buffer. A stream at the full rate of one detection per 9 cycles is never absorbed across frame ends: over a frame of D detections the block takes 9 + 4,136/D cycles per detection (10.01 at D = 4,096, against 9.51 in release 3.0), and the backlog grows by about 460 at each frame end. The locked 9.0 cycles hold between frame ends only, and the larger macro costs 0.91 ns of the ingress read's margin and 113,517 um² of the band.
     - Medium
     - The buffer is sized to keep release 3.0's tolerance of two full-rate frame ends back to back before ``det_tready`` falls (920 of the 1,026 words that ingress takes, where 514 would keep one). Its read register stands at the macro's pins with the bounded late branch, as the lanes' do. The specification and the interface description state the frame-end stall and the rate across frames, and the throughput bench says that it measures between frame ends.
     - The derivative's case of two frame ends at the full rate, in which ``det_tready`` stays high, and the derivative's ``workload`` run
   * - D3
     - The plan put the south partitions about 1.3 mm further from the north taps. Their far edge lies at 3.53 mm against 2.79 mm in release 3.0, 0.74 mm (26%) further, so scaling the drop from the 1.3 mm figure would overstate it by about twice, and the plan gave no baseline.
     - Low
     - The figure is corrected, and release 3.0's top drop at its peak window (0.476%, shift, VDD, against the 1.3% share) is the baseline.
     - The derivative's IR windows per level (``make VARIANT=1k ir-windows``)

Commit handshake and record conversion review
---------------------------------------------

The mend of the top's commit handshake and record conversion, which marks a re-offer after a core reset as a reload and converts each record with the settings of its epoch, was reviewed in the same way, from the two faults that it mends, its RTL and the interface description.
The case was worked in simulation on the ring, the merge and the reset synchronizers, and on both partitions for the record latency that the epochs assume.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The reload mark had the ring reset. A ring reset 8 to 22 ns after a stale re-offer, while the core still saw the offer through its synchronizer, turned the reload into a commit, so a core that had already reloaded loaded the set a third time and frame 1 took frame 0's geometry again.
     - High
     - The mark has no reset and changes only when an offer starts, as the committed set does.
     - The review's simulation of the case, two loads for every delay after the fix; the project's bench has no case with this timing
   * - C2
     - The interface description said that ``commit_busy`` could stay 1 a little longer while records of the previous settings wait. With ``pnt_tready`` held at 0 it stays 1 for as long as they wait (173 us in the case, with no end), so a host that waits for it before taking points would wait forever.
     - Medium
     - The interface description states that the wait is without bound while ``pnt_tready`` is 0 and that the host must keep taking points meanwhile.
     - ``runs/document-figures.rst``, the second commit while records wait
   * - C3
     - A ring reset within about two ``clk`` cycles before the core's load after its own reset still lets the core load the set, which the interface description did not allow for.
     - Low
     - The interface description states it.
     - The review's simulation of ring resets 3 and 4 cycles after ``rst_n`` rises
