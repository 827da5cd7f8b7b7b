Port timing figures for the interface description
=================================================

The interface description and the integration notes gave figures for a core reset's release, the commit handshake around a core reset, the sweep at a frame end and the words that ingress takes, some of them from the design's structure rather than from a run.
Several were wrong or missing: a sweep was taken to last its operations plus a fixed margin, while every voxel of two hits or more holds an output credit for a while, and the ingress buffer was taken to hold 1,021 detections, while it takes more.
The probe ``tb/timing_probe_tb.sv`` measures each figure at the ports of ``snook_cp`` and ``snook_cp_1k`` and prints it as a ``FIGURE`` line, with a few internal signals read only to time a load or a synchronizer.
``scripts/timing_probe.sh RTL_FOLDER OUTPUT_FOLDER`` runs it in the simulator, one thread a run and three runs at a time, and takes the sources from the design descriptions.

The runs used the RTL with the reload-marked commit offer and the merge's settings epochs (commit f2b36a7), and the RTL of commit f807888 before that change; a third run on the RTL of commit 4cc6904, whose reload mark has no ring reset, printed the same figures as the first (run at commit 8592ccc with ``scripts/timing_probe.sh rtl OUT``).
Every figure below is the same on both except the last row of the commit table, which only the later RTL passes.
The probe checks 98 conditions on each design and passes all of them on the later RTL (196 in all), in 1 min 11 s for the five runs.

Conditions
----------

``clk`` runs at 8.70 ns and ``ring_clk`` at 40 ns with its edges 11.3 ns off those of ``clk``, and three more runs take it at 60 ns (``snook_cp``) and 80 ns (both designs) for the commit timings alone.
Inputs on ``clk`` change 0.3 of a period after an edge, and ``rst_n`` rises there too, so "edge n" below is the n-th rising edge of ``clk`` after ``rst_n`` rises.
Ring bytes change 1 ns after an edge of ``ring_clk``, and "ring edge k" is the k-th rising edge of ``ring_clk`` after ``rst_n`` falls, which it does 5 ns after a ring edge.

A frame's voxels are chosen in the grid with a geometry in which a word at row ``iy``, column ``ix`` and range ``1054 - 2 iz`` hits voxel (ix, iy, iz), with the sensor at (0, 0, 527), and every word walks toward the sensor until the walk leaves the grid.
At a threshold of 3 with ``W_HIT`` 1 and ``W_EXPOSURE`` 0 a voxel of two hits fails and one of three is a point.
Each sweep is counted from the edge that takes the marker to the edge that takes the frame's ``pnt_tlast`` record, with ``pnt_tready`` at 1 and every word of the frame walked before the marker is sent.

Reset release and ingress
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``snook_cp``
     - ``snook_cp_1k``
   * - ``det_tready`` rises at edge
     - 3
     - 3
   * - ``pass_out`` first differs from 0 at edge, carrying ``pass_in`` of two edges before
     - 4
     - 4
   * - Core's ready rises at edge
     - 2,055
     - 4,103
   * - First ring edge whose ``STATUS`` read shows ``core_ready``, counted from the core's ready
     - 3
     - 3
   * - Words taken with nothing leaving before ``det_tready`` falls
     - 514 (510 in the buffer, 4 read ahead)
     - 1,026 (1,022 and 4)
   * - Outputs when ``rst_n`` falls 0.25 of a period after an edge, with a record held and ``det_tready`` at 1
     - ``det_tready``, ``pnt_tvalid``, ``pnt_tlast``, ``pnt_tdata`` and ``pass_out`` all 0 within 0.1 ns
     - the same

Commits around a core reset
---------------------------

With a set committed and loaded, ``rst_n`` falls, a ``STATUS`` read takes its data byte on ring edge k and a commit of another pitch on ring edge k + 3.
A core reset then reloads the set, and a probe frame after the release shows which pitch frame 0 used.
The table is the same for both designs.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``STATUS.commit_busy`` as read on ring edges 1 to 12
     - 0 on edges 1 to 5, 1 from edge 6
   * - Commit on ring edge 1, 2 or 3 (no read)
     - Taken, loaded as the core leaves reset, used by frame 0
   * - Commit on ring edge 4 to 11, with or without a read three edges before
     - Ignored, frame 0 uses the set committed before the reset
   * - First ring edge whose ``STATUS`` read shows ``commit_busy`` 0 again, reset held 3 to 16 ring edges
     - 37 to 41 ``clk`` cycles after ``rst_n`` rises at 40 ns, 53 to 60 at 60 ns, 69 to 78 at 80 ns, the core loading on edge 5
   * - The same, reset held 0 to 2 ring edges
     - up to 49 cycles at 40 ns, 74 at 60 ns and 100 at 80 ns, the core loading by edge 15, 22 and 29
   * - Ring reset while ``rst_n`` is low and the reload is offered, then both released
     - No set in the core, ``STATUS`` 0x04, frame 0 waits until the next commit and uses it
   * - Ring reset 0 to 40 ``clk`` cycles after ``rst_n`` rises, in steps of 4
     - At 0 no set and frame 0 waits for a commit; from 4 the core has loaded on edge 5 and frame 0 uses that set
   * - Nothing committed (after a ring reset), commit during the core reset
     - ``STATUS`` 0x03 during the reset, loaded on edge 5, used by frame 0
   * - A second commit while records judged before the first wait behind ``pnt_tready`` at 0
     - ``commit_busy`` stays 1, and reads 0 about 54 cycles after ``pnt_tready`` rises; commit f807888 shows 0 at once

Sweep length
------------

.. list-table::
   :header-rows: 1

   * - Frame
     - Busiest bank
     - ``snook_cp``
     - ``snook_cp_1k``
   * - No voxel of two hits or more
     -
     - 2,075
     - 4,123
   * - 1,000 voxels of one hit
     -
     - 2,075
     - 4,123
   * - 4, 8, 12, 15 failing voxels in one bank
     -
     - 2,076, 2,080, 2,084, 2,087
     - 4,124, 4,128, 4,132, 4,135
   * - 16 failing voxels in one bank
     -
     - 2,088
     - 4,136
   * - 17, 24, 32 failing voxels in one bank
     -
     - 2,089, 2,096, 2,103
     - 4,137, 4,144, 4,152
   * - 2, 4, 6, 7 points in one bank
     -
     - 2,076, 2,080, 2,084, 2,086
     - 4,124, 4,128, 4,132, 4,134
   * - 8 points in one bank
     -
     - 2,088
     - 4,136
   * - 9, 12, 16 points in one bank
     -
     - 2,090, 2,096, 2,104
     - 4,138, 4,144, 4,152
   * - 8 failing and 4 points, 4 and 6, or 10 and 3 with 100 voxels of one hit, in one bank
     -
     - 2,088 each
     - 4,136 each
   * - 290 failing voxels over the grid (293 in ``snook_cp_1k``)
     - 88 (81)
     - 2,154
     - 4,200
   * - 698 failing voxels
     - 200 (189)
     - 2,252
     - 4,300
   * - 1,304 failing voxels (1,472)
     - 335 (375)
     - 2,352
     - 4,465
   * - 32 points over the grid
     - 12 (9)
     - 2,096
     - 4,139
   * - 182 points
     - 62 (50)
     - 2,192
     - 4,220
   * - 598 points
     - 164 (155)
     - 2,379
     - 4,421

A voxel of two hits or more holds its bank's output credit until the scorer decides, two cycles after its read, or until its record has left for the merge.
In one bank the four credits absorb the first few, and each further failing voxel adds one cycle and each point two: 16 failing voxels or 8 points add 13 cycles, and 32 or 16 add 28 or 29.
Over the grid the busiest bank sets the length, at 0.83 to 0.95 cycles for each of its failing voxels and 1.75 to 1.94 for each of its points.
The benches' bounds of 2,088 and 4,136 cycles therefore hold while no bank holds more than 16 such voxels, a point counting two, as the three mixes of 16 show.

A stream of one-update detections (hit voxels at ``iz`` = 15, whose walk leaves the grid on its first step) across a frame end without such voxels made ``det_tready`` fall for 396 cycles in ``snook_cp`` and 908 in the derivative at one word every 3 cycles, and never at one every 4 or 5, nor at one every 4 with 16 failing voxels in one bank.
With the next frame's words arriving behind the marker, the marker-to-last-record count of such a frame is 2,083 to 2,085 cycles (4,131 to 4,133), and 2,097 (4,145) with the 16 failing voxels.

What was not checked
--------------------

The queue that two frame ends back to back leave at the full rate of 9 cycles a detection was not measured; the documents derive it as the sweep's length over 9.
Reset pulses shorter than one ``clk`` cycle, metastable synchronizer outcomes and ``ring_clk`` periods other than 40, 60 and 80 ns were not run.
The probe was not run in Verilator, and it is not part of CI.
