Snook-CP interface
==================

Snook-CP takes Geiger-mode detections on a 32-bit AXI4-Stream, turns each into a ray through a voxel grid of 32 x 16 x 16 voxels, counts hits and pass-through exposures per voxel, and at each frame marker emits the voxels whose score passes a threshold as 64-bit point records on a second AXI4-Stream.
A 144-bit bus also passes through the block with a fixed latency, and a byte-wide register ring configures it.
This page gives everything that can be seen at the ports, fully enough to build a testbench or a model from, and the reference model follows it line by line.

Ports
-----

All signals are active high unless the name ends in ``_n``.
Every input and output of the core domain is sampled or launched on the rising edge of ``clk``, and every ring signal on the rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, asserted low
   * - ``det_tdata``
     - in
     - 32
     - ``clk``
     - Detection word (see `Detection word`_)
   * - ``det_tvalid``
     - in
     - 1
     - ``clk``
     - Detection word valid
   * - ``det_tready``
     - out
     - 1
     - ``clk``
     - Ingress can take a word
   * - ``pnt_tdata``
     - out
     - 64
     - ``clk``
     - Point record (see `Point record`_)
   * - ``pnt_tvalid``
     - out
     - 1
     - ``clk``
     - Point record valid
   * - ``pnt_tlast``
     - out
     - 1
     - ``clk``
     - Last record of a frame
   * - ``pnt_tready``
     - in
     - 1
     - ``clk``
     - Downstream can take a record
   * - ``pass_in``
     - in
     - 144
     - ``clk``
     - Pass-through bus from the west
   * - ``pass_out``
     - out
     - 144
     - ``clk``
     - Pass-through bus to the east
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 25 MHz or slower, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, asserted low
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - Ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - First byte of a ring packet
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - Ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - First byte of a ring packet
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 50 MHz
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode: clock muxes to scan, reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 20
     - ``scan_clk``
     - Chain inputs, chains 0 to 19
   * - ``scan_out``
     - out
     - 20
     - ``scan_clk``
     - Chain outputs, chains 0 to 19

``scan_mode`` is 0 in functional operation.
Until scan insertion, ``scan_out`` is held at 0.

Voxel grid and address map
--------------------------

The grid holds 8,192 voxels with indices ``ix`` in 0 to 31, ``iy`` in 0 to 15 and ``iz`` in 0 to 15.
Positions are given in voxel units, so voxel (ix, iy, iz) covers ``ix <= x < ix + 1`` and likewise for y and z.

Each voxel has one 32-bit word in one of 16 SRAMs, four in each of the four voxel banks.
The address is 13 bits: a 2-bit bank, a 2-bit lane (the SRAM within the bank) and a 9-bit word.

.. list-table::
   :header-rows: 1

   * - Field
     - From the indices
   * - bank
     - ``(ix + iy + iz) mod 4``
   * - lane
     - ``iz[1:0]``
   * - word
     - ``{ix[4:2], iy[3:0], iz[3:2]}``

The map is a bijection: ``iz = {word[1:0], lane}``, ``iy = word[5:2]`` and ``ix = {word[8:6], (bank - iy - iz) mod 4}``.
Two voxels that differ by one step on one axis are always in different banks, so successive voxels of a walk never meet in one bank.

A voxel word holds the hit count in bits 31:16 and the exposure count in bits 15:0.
Both counts saturate at 65,535.

Detection word
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``marker``
     - 1: end of frame, all other bits are ignored
   * - 30:25
     - ``row``
     - Pixel row, 0 to 63
   * - 24:19
     - ``col``
     - Pixel column, 0 to 63
   * - 18:12
     -
     - Ignored
   * - 11:0
     - ``range``
     - Range bin, 0 to 4,095

A word is transferred when ``det_tvalid`` and ``det_tready`` are both 1 on a rising edge of ``clk``.
Words are processed in the order received, and every detection between two markers belongs to one frame.

Line of sight and hit voxel
---------------------------

The frame geometry is set over the ring (see `Register map`_) and holds for one whole frame:

* ``origin`` (``ox``, ``oy``, ``oz``), the sensor position, signed 24-bit with 8 fractional bits, in voxel units;
* ``dir0``, ``dirrow`` and ``dircol``, signed 16-bit vectors with 16 fractional bits, in voxel units per range bin.

For a detection with ``row``, ``col`` and ``range``, each axis is computed exactly in integer arithmetic:

.. code-block:: text

   d  = dir0 + row * dirrow + col * dircol          (signed, 24 bits, no overflow possible)
   p  = (o << 8) + range * d                        (signed, 38 bits, units of 2^-16 voxel)
   ih = p >>> 16                                    (arithmetic shift, so rounding is toward minus infinity)
   is = o >>> 8                                     (the sensor voxel, signed 16 bits)

The hit voxel is (``ihx``, ``ihy``, ``ihz``) and the sensor voxel is (``isx``, ``isy``, ``isz``).
A detection whose hit voxel lies outside the grid is dropped and makes no update.

From release 2.2 a detection whose range bin is below 16 (``range[11:4]`` all zero) is also dropped and makes no update, whatever its hit voxel.
These are the transmitter's own leakage through the pod's window, which the capture block passes on as detections in the first range bins after each shot.
Release 2.1 and earlier count such a detection like any other.
Markers are not detections and are never dropped by this rule.

Ray walk
--------

Every detection with its hit voxel in the grid makes exactly one hit update on the hit voxel, followed by up to 32 pass-through updates on the voxels that a walk from the hit voxel toward the sensor voxel enters.
The walk moves one voxel on one axis per step.

For each axis ``a = |is - ih|`` and the step direction is the sign of ``is - ih``.
An axis with ``a = 0`` never steps.
For the axes that step, let ``P`` be the product of the ``a`` of the other stepping axes (1 if there is none), and let ``n`` be the number of steps already taken on the axis.
Each step is taken on the stepping axis with the least ``(2n + 1) * P`` that still has steps left (``n < a``), and on a tie the order is x, then y, then z.
This is the order in which the straight line from the centre of the hit voxel to the centre of the sensor voxel crosses voxel faces.

After each step:

* if the new voxel is the sensor voxel, the walk ends without an update;
* if the new voxel lies outside the grid, the walk ends without an update, because a straight line that leaves the grid box never re-enters it;
* otherwise the new voxel gets a pass-through update, and the walk ends after the 32nd such update.

A hit update adds 1 to the voxel's hit count.
A pass-through update adds 1 to its exposure count.
Both saturate.
Because every update is a saturating increment, the counts at frame end do not depend on the order in which updates of one frame are applied.

Frames and the sweep
--------------------

A frame ends at its marker.
All updates of the detections before the marker are applied before the sweep of that frame reads any voxel, and no update of a later detection is applied before the sweep has cleared that voxel.

The sweep reads every voxel of every bank once, emits a point for each voxel that passes, and writes the voxel to zero.
A voxel passes when its hit count is at least 2 and

.. code-block:: text

   score = w_hit * hits - w_exposure * exposures      (signed, 26 bits, exact)
   score >= threshold                                 (threshold sign-extended from 24 bits)

A voxel with no hit or one hit is never emitted, whatever the threshold.
It is cleared like every other voxel, and its output credit is returned at once, so it costs the sweep no cycle.
A single count over a frame is most often a dark count or a background photon, so two coincident counts are the least evidence for a surface.
Release 1.0 emitted every voxel with at least one hit whose score passed the threshold.
Within one bank the points of a frame come out in sweep order: word 0 of lanes 0, 1, 2, 3, then word 1 of lanes 0 to 3, and so on.
The interleaving of points from different banks is free.

Each bank sweeps one voxel per cycle, 2,048 in all, and every swept voxel holds one of the bank's four output credits from its issue.
A voxel with two hits or more keeps its credit until the scorer has decided, two cycles after its read, or until its record has left for the output merge.
The sweep therefore loses about one cycle for each voxel with two hits or more that fails the threshold and about two for each point, counted in that voxel's bank, and the bank with the most such voxels sets the frame's length.
The sweep also stalls, rather than drop a point, while the output merge takes no record, as it does while the output buffer is full.

The length of a frame end is counted from the rising edge of ``clk`` that takes the marker to the one that takes the frame's ``pnt_tlast`` record, with every detection of the frame walked before the marker arrives and ``pnt_tready`` at 1 (``runs/document-figures.rst``):

.. list-table::
   :header-rows: 1

   * - Frame
     - Cycles
   * - No voxel with two hits or more, however many with one
     - 2,075
   * - 16 failing voxels in one bank, or 8 points, or a mix with a point counted as two
     - 2,088
   * - 290 failing voxels spread over the grid, 88 of them in the busiest bank
     - 2,154
   * - 1,304 failing voxels, 335 in the busiest bank
     - 2,352
   * - 182 points, 62 in the busiest bank
     - 2,192
   * - 598 points, 164 in the busiest bank
     - 2,379

While nothing leaves it, ingress takes 514 words before ``det_tready`` falls, 510 in its 512-word buffer and four read ahead of it.
That covers a frame end of up to 2,088 cycles at one detection every 4 cycles or slower, and at higher input rates ``det_tready`` falls until the sweep ends.

Point record
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``x``
     - ``base_x + ix * pitch``, modulo 2^16
   * - 31:16
     - ``y``
     - ``base_y + iy * pitch``, modulo 2^16
   * - 47:32
     - ``z``
     - ``base_z + iz * pitch``, modulo 2^16
   * - 63:48
     - ``hits``
     - The voxel's hit count, 2 to 65,535

``base_x``, ``base_y``, ``base_z`` and ``pitch`` are settings (see `Register map`_).
A record is transferred when ``pnt_tvalid`` and ``pnt_tready`` are both 1.

Every frame ends with exactly one record that has ``pnt_tlast`` set.
It is the frame's last point, or, for a frame with no points, a trailer record whose 64 bits are all 0 (a trailer is the only record with ``hits`` = 0).
Records of one frame never follow the ``pnt_tlast`` record of that frame, and records of the next frame never precede it.
``pnt_tvalid``, ``pnt_tdata`` and ``pnt_tlast`` hold while ``pnt_tready`` is 0, as AXI4-Stream requires, including on the ``pnt_tlast`` record.

The output buffer holds 512 records.
When it is full the sweeps stall, and when the sweeps stall the ingress buffer fills.

Throughput
----------

With ``RAY_ENGINES`` ray engines, each engine makes one update per cycle, and detections are handed to the engines in strict rotation.
Each bank applies one update per cycle.
A stream in which every detection makes 33 updates and no two engines need one bank in the same cycle runs at one detection every ``ceil(33 / RAY_ENGINES)`` cycles, 9 cycles for four engines.
A dropped detection, near-range or outside the grid, still takes the three issue cycles of the ingress front end, so the rate above holds for streams whose detections make 33 updates each.
In release 2.2 the stream of one far detection and three near ones at full input rate runs at 12.00 cycles per far detection, against 9 for the far stream alone.
Where two engines need one bank in the same cycle, one of them waits a cycle; which one waits is free.

Pass-through bus
----------------

``pass_out`` equals ``pass_in`` delayed by exactly two ``clk`` cycles: the value that ``pass_in`` holds in cycle c is on ``pass_out`` in cycle c + 2.
The bus has two register stages, one by the west edge and one by the east edge, and no other function.
While the core reset is asserted both stages hold 0.

Control ring
------------

The ring is a byte-wide chain through the chip's nodes on ``ring_clk``.
Every byte passes through Snook-CP with a latency of exactly one ``ring_clk`` cycle: ``ring_out`` and ``ring_out_frame`` equal ``ring_in`` and ``ring_in_frame`` of the previous cycle, except as stated below.

A packet is three consecutive bytes, and ``ring_in_frame`` is 1 on the first only.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - 0
     - 7
     - 1 for a read, 0 for a write
   * - 0
     - 6:0
     - Node address; Snook-CP is node ``0x2C``
   * - 1
     - 7:0
     - Register address
   * - 2
     - 7:0
     - Write data, or read data on the way out

A packet addressed to another node passes unchanged.
A write to Snook-CP writes byte 2 into the register and passes the packet unchanged.
A read from Snook-CP passes bytes 0 and 1 unchanged and replaces byte 2 with the register's value.
A read of an unused address returns 0, and a write to it or to a read-only register does nothing.
A byte with ``ring_in_frame`` at 1 always starts a new packet, even inside an unfinished one.

Register map
------------

Multi-byte fields are little-endian: the lowest address holds bits 7:0.
All registers except ``ID``, ``CONTROL`` and ``STATUS`` are staging registers: a write changes what the ring reads back at once, but reaches the core only through a commit.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - R
     - 0x5C
     - Block identifier
   * - 0x01
     - ``CONTROL``
     - W
     - 0
     - Bit 0: commit; writing 1 starts a commit. Reads 0.
   * - 0x02
     - ``STATUS``
     - R
     - 0
     - Bit 0 ``commit_busy``; bit 1 ``committed``; bit 2 ``core_ready``; bit 3 ``geometry_pending``
   * - 0x04
     - ``W_HIT``
     - RW
     - 0
     - Hit weight, unsigned
   * - 0x05
     - ``W_EXPOSURE``
     - RW
     - 0
     - Exposure weight, unsigned
   * - 0x06 to 0x08
     - ``THRESHOLD``
     - RW
     - 0
     - Score threshold, signed 24 bits
   * - 0x09
     - ``PITCH``
     - RW
     - 0
     - Voxel pitch of the point record, unsigned
   * - 0x0A to 0x0B
     - ``BASE_X``
     - RW
     - 0
     - Point record offset, 16 bits
   * - 0x0C to 0x0D
     - ``BASE_Y``
     - RW
     - 0
     -
   * - 0x0E to 0x0F
     - ``BASE_Z``
     - RW
     - 0
     -
   * - 0x10 to 0x12
     - ``ORIGIN_X``
     - RW
     - 0
     - Sensor position, signed, 8 fractional bits
   * - 0x13 to 0x15
     - ``ORIGIN_Y``
     - RW
     - 0
     -
   * - 0x16 to 0x18
     - ``ORIGIN_Z``
     - RW
     - 0
     -
   * - 0x19 to 0x1E
     - ``DIR0_X``, ``_Y``, ``_Z``
     - RW
     - 0
     - Direction of pixel (0, 0), signed, 16 fractional bits, two bytes each
   * - 0x1F to 0x24
     - ``DIRROW_X``, ``_Y``, ``_Z``
     - RW
     - 0
     - Direction step per row, as ``DIR0``
   * - 0x25 to 0x2A
     - ``DIRCOL_X``, ``_Y``, ``_Z``
     - RW
     - 0
     - Direction step per column, as ``DIR0``

``W_HIT``, ``W_EXPOSURE``, ``THRESHOLD``, ``PITCH`` and the three ``BASE`` fields are the settings.
The ``ORIGIN``, ``DIR0``, ``DIRROW`` and ``DIRCOL`` fields are the frame geometry.

Status bits, each read through a synchronizer and so up to three ``ring_clk`` cycles old:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``commit_busy``
     - A commit, or the reload after a core reset, is still being taken by the core; a new commit is ignored
   * - 1
     - ``committed``
     - A commit has been made since the last ring reset
   * - 2
     - ``core_ready``
     - The core is out of reset and its post-reset clear has ended
   * - 3
     - ``geometry_pending``
     - The core holds committed geometry that no frame has taken yet
   * - 7:4
     -
     - Read 0

Commits
-------

Writing 1 to ``CONTROL`` bit 0 copies every staging register at once into a committed set in the ring domain and offers it to the core.
A commit written while ``commit_busy`` is 1 is ignored; poll ``STATUS`` before committing.
The core loads every commit once.
It takes the offered set within a few ``clk`` cycles, but only once the output merge has converted every record judged with the settings before its last load.
``commit_busy`` therefore stays 1 for as long as such records wait, which is without bound while ``pnt_tready`` is held at 0, so keep taking points while you wait for it to fall.
Once the core has taken a commit:

* the settings take effect at once. A bank judges each voxel with the settings that it copies when it takes the voxel as a candidate, and the output merge converts the voxel's record with the pitch and bases of those same settings, so a settings change during a sweep falls between two swept voxels and no record mixes two sets. Commit settings between frames to keep one set for a whole frame;
* the geometry is held as pending until a frame starts, and the last geometry committed before the frame starts is used.

A frame starts after core reset and after each marker, once all updates of the previous frame are on their way to the banks.
At that point ingress takes the pending geometry and processes the frame with it.
If no geometry is pending, ingress waits, with detections queuing in the ingress buffer, until one is committed.
So every frame needs exactly one geometry commit, which can be made at any time after the previous frame started, and detections never use the geometry of another frame.
Points are converted with the settings that judged them and never with the geometry, so the point records of a frame do not depend on the geometry of the next one.
A core reset makes the ring offer its committed set again, and the core loads that reload only if the reset has cleared its set (see `Resets`_).

Resets
------

Both resets are asserted asynchronously and released synchronously inside the block, after two edges of their own clock.
With ``scan_mode`` at 1 the synchronizers are bypassed and the reset ports act directly.

Core reset (``rst_n`` alone):

* every core-domain register returns to its reset value: the ingress buffer, the ray engines, the crossbar, the bank pipelines and the output buffer are emptied, and words and records in them are lost;
* ``det_tready``, ``pnt_tvalid`` and ``pass_out`` are 0 while the reset is asserted and until it has been released inside the block;
* the settings and geometry in the core are lost, and the core takes the ring's committed set again as soon as it leaves reset, provided a commit has been made since the last ring reset; that geometry is pending for the first frame;
* if a commit has been made since the last ring reset, ``STATUS.commit_busy`` reads 1 from six ``ring_clk`` cycles after ``rst_n`` falls until the core has taken that set again, and a commit written meanwhile is ignored. Otherwise a commit made during the reset is taken as the core leaves it. After a reset of three ``ring_clk`` cycles or more, ``commit_busy`` reads 0 again 37 to 41 ``clk`` cycles after ``rst_n`` rises at a 40 ns ``ring_clk`` period and 69 to 78 at 80 ns, and after a shorter one up to 49 and 100;
* each bank then clears all its voxels (2,048 cycles) without emitting, because SRAM contents survive a reset, and accepts no update until this clear has ended; detections queue in the ingress buffer meanwhile;
* the frame in progress is lost, so no record with ``pnt_tlast`` is sent for it, and the first frame after reset starts empty;
* ``det_tready`` rises at the third rising edge of ``clk`` after ``rst_n`` rises, so the first word can be taken at the fourth;
* ``pass_out`` is 0 until the fourth rising edge of ``clk`` after ``rst_n`` rises, and from that edge carries ``pass_in`` two cycles late;
* the ring keeps working. The core's ready rises at the 2,055th rising edge of ``clk`` after ``rst_n`` rises, when the clear has ended, and ``STATUS.core_ready`` shows it up to three ``ring_clk`` cycles later.

Ring reset (``ring_rst_n`` alone):

* staging registers and ``STATUS.committed`` return to 0; ``ring_out`` and ``ring_out_frame`` are 0, and bytes arriving are dropped, while the reset is asserted and until it has been released inside the block;
* the core keeps the settings and the pending or active geometry that it has, and goes on processing. A core that is still reloading after its own reset keeps the set if it has already taken it, or takes it if the ring reset comes within about two ``clk`` cycles of the load, and otherwise has none, and its next frame waits for a commit;
* a commit made after the ring reset is offered to the core as usual.

Near-range detections behave at a reset like any other detection.
A core reset loses every detection in the ingress buffer and the front end, near or far, and the frame that follows counts only detections that arrive after the release.
Near detections held in a stalled front end, while ``det_tready`` is 0, are dropped when they move on, and the far detections around them count exactly once.
A ring reset does not reach the core's front end: the frame in progress goes on with the core's settings and geometry, and after the reset ``STATUS.committed`` reads 0, so a later core reset does not reload the old committed set and the next frame waits for a new commit.

The top testbench checks these rules with three cases, each run behind an existing case with ``+then=`` (``+cases=tests/cases`` names the case folder):

.. list-table::
   :header-rows: 1

   * - Case
     - Behind
     - What it does
     - Outcome on the release 3.0 RTL
   * - ``near_reset``
     - ``reset_core``
     - 14 core resets, 0 to 8 cycles long, land 0 to 130 cycles after a burst of long walks with near detections in the buffer and the front end (a near word in the front end's first stage at five of them, a stalled front end at two). The frame after each reset repeats every far detection of the lost burst once, so a detection that leaked through the reset shows as an extra point.
     - Passes
   * - ``near_stall``
     - ``conflicts``
     - Long walks arrive faster than four engines take them, so the front end stalls (about 6,700 refused cycles). Near and far words follow a de Bruijn sequence of order 5, and near words land on voxels that far words make into points, so a counted near word or a far word lost or doubled at a stall shows as a wrong hit count.
     - Passes
   * - ``near_ring``
     - ``reset_ring``
     - A ring reset in mid-frame with near words during and after it. The frame keeps the core's settings, ``STATUS.committed`` reads 0, a core reset after it reloads nothing, and the next commit carries the cleared staging registers, so every far detection of that frame hits voxel (0, 0, 0).
     - Passes

The walk rule itself is checked by a fourth case, ``walk_order``, behind ``walks``: its frames score a voxel as hits less exposures against a threshold of 2, and at a marked step of each probe walk the voxel that the step enters scores 1 while the voxel that the next axis would have entered scores 2, so a walk that takes another axis, or leaves the grid elsewhere, adds or loses a point.
Each probe is sent four times so that every engine walks it, sensors lie beyond all eight corners of the grid, up to 31,000 voxels out, and the probes cover every kind of step by axis taken, next axis, axis before and the size of the margin between their terms, exact ties included.

``scripts/gen_cases_3_0.py`` writes the four cases from the reference model.

Two more cases check the commit rules, each behind another case (``+then=`` takes a list):

.. list-table::
   :header-rows: 1

   * - Case
     - Behind
     - What it does
   * - ``commit_reset``
     - ``reset_ring`` and ``near_ring``
     - A commit of geometry N, with ``rst_n`` falling 0 to 25 ``clk`` cycles after the ring edge that takes the commit's data byte, for three cycles, each time followed by frame 0 and then a commit of M and frame 1. Frame 0 must use N and frame 1 M (stimulus command ``commit_reset DELAY CYCLES``).
   * - ``settings_sweep``
     - ``config`` (and ``reset_upper`` in the derivative)
     - A 4 x 4 x 16 column is hit twice, and two settings sets take turns, one with ``THRESHOLD`` 2, ``PITCH`` 221 and bases 0, under which every voxel of the column is a point, and one with bases 0x8000, ``PITCH`` 31 and ``THRESHOLD`` 0x7FFFFF, under which none is. Twelve frames each commit the other set at one of six times across the window in which the column's points leave. Every record must be one of the first set's, in any subset (expected-frame entry ``subset N``).

``model/gen_cases.py`` writes both.
Both fail on the RTL of release 4.0, ``commit_reset`` at delays of 5 to 8 cycles, where frame 1 takes N's records, and ``settings_sweep`` on a record with the second set's bases and the first set's pitch.
Each case was seen to fail on a faulty copy of the RTL: the release 2.1 rule without the near-range drop fails all three, a second-stage valid that changes during a stall fails all three, an issue slot counter without its reset fails ``near_reset``, a core reload that ignores the ring reset's clearing of ``STATUS.committed`` fails ``near_ring``, and a ring reset that also clears the core's settings fails ``near_ring``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several updates of one voxel in flight in one bank
     - Each sees the result of every earlier one; the count is their saturating sum
   * - Two engines need one bank in the same cycle
     - One is taken and the other waits a cycle; the order is free, and the counts do not depend on it
   * - An update of frame k+1 and the sweep of frame k on one voxel
     - The sweep reads the voxel first and writes it to zero; the update lands on the cleared voxel
   * - An update of frame k and the sweep of frame k on one voxel
     - The update lands first and is counted in frame k
   * - A geometry commit and a marker
     - A commit taken by the core before the next frame starts is used by that frame; a later one is used by the frame after
   * - A settings commit and a sweep
     - Voxels taken as candidates before the core loads the commit are judged and converted with the old settings, later ones with the new
   * - A commit while a commit is busy
     - Ignored; ``STATUS.commit_busy`` shows it
   * - A commit while records judged with the settings before the last load wait in the output merge
     - ``STATUS.commit_busy`` stays 1, and the core takes the commit once they have been converted
   * - A commit and a core reset, with a set committed since the last ring reset
     - A commit whose data byte the ring takes in the first three ``ring_clk`` cycles after ``rst_n`` falls is loaded as the core leaves reset and used by frame 0. A later one is ignored until the core has taken the committed set again, which frame 0 then uses. The ring learns of the reset through its synchronizer, so a ``STATUS`` read whose data byte is taken in the first five cycles still shows ``commit_busy`` at 0 while a commit three cycles later is ignored
   * - A commit and a core reset, with nothing committed since the last ring reset
     - The commit is taken as the core leaves reset and used by frame 0
   * - A ring reset while the core reloads after its own reset
     - A set that the core has taken stays, and so does one that it takes within about two ``clk`` cycles of the ring reset; otherwise the core has none and the next frame waits for a commit
   * - ``pnt_tready`` at 0 on the ``pnt_tlast`` record
     - The record holds, and the next frame's records wait behind it
   * - Points of one frame from several banks
     - Interleaved in any order; each bank's in sweep order
   * - A full ingress buffer
     - ``det_tready`` is 0 until a word leaves; no word is lost
   * - A full output buffer
     - The sweeps stall, the banks stop taking updates, and in time ``det_tready`` falls; no point is lost

Test mode
---------

``scan_mode`` and ``scan_en`` select the clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Register clocks
   * - Functional
     - 0
     - 0
     - ``clk`` and ``ring_clk``
   * - Shift
     - 1
     - 1
     - ``scan_clk``, staggered in five groups
   * - Capture
     - 1
     - 0
     - ``clk`` and ``ring_clk``

In shift the top's registers, the ring registers included, get ``scan_clk`` first, and the four banks get it in turn, 1.06 to 1.09 ns apart at the fast corner and 2.4 to 2.6 ns apart at the slow corner.
The test controller must change ``scan_en`` only while ``scan_clk``, ``clk`` and ``ring_clk`` are all low, and at least one ``scan_clk`` period (20 ns) after the last rising edge of ``scan_clk``.
The first condition keeps the clock muxes from making a spurious edge on any domain, since each mux switches between ``scan_clk`` and a functional clock.
The second lets the last staggered shift pulse leave the delay lines before the muxes switch.
``scan_mode`` changes only while ``scan_clk``, ``clk`` and ``ring_clk`` are low and both resets are asserted.
With ``scan_mode`` at 1, ``rst_n`` and ``ring_rst_n`` reach the registers' reset pins directly, across the whole block, so the test controller changes them only between shift cycles and at least 20 ns (one ``scan_clk`` period) before the next rising edge of ``scan_clk``, ``clk`` or ``ring_clk``.

Chains 0 to 3 hold the top's registers, and chains 4k + 4 to 4k + 7 those of bank k.
The test controller times every scan port against ``scan_clk`` at the port, so the first and last register of every chain is a top register on the top group's clock, placed by the south scan ports.
In a bank's chain a lockup latch follows that first register; it is open while the top group's clock is low, so a bank register, whose edge comes up to 9.5 ns later, still takes the bit launched one cycle earlier.
The bank's last register feeds the chain's last register directly, since that path runs from the later clock to the earlier one and has a full cycle less the stagger.

The 1024-word derivative
------------------------

The derivative ``snook_cp_1k`` has the same ports, formats, registers, resets and test mode as ``snook_cp``, with a grid twice as tall in y.
Its levels are the modules ``snook_cp_1k`` and ``voxel_bank_1k``, so that both designs' views can stand in one chip library.
This section gives only what differs, and everything above holds for the derivative unless it is named here.

.. list-table::
   :header-rows: 1

   * - Item
     - ``snook_cp``
     - ``snook_cp_1k``
   * - Grid
     - 32 x 16 x 16, ``iy`` in 0 to 15, 8,192 voxels
     - 32 x 32 x 16, ``iy`` in 0 to 31, 16,384 voxels
   * - Update address
     - 13 bits: bank 2, lane 2, word 9
     - 14 bits: bank 2, lane 2, word 10
   * - word
     - ``{ix[4:2], iy[3:0], iz[3:2]}``
     - ``{ix[4:2], iy[4:0], iz[3:2]}``
   * - Inverse
     - ``iy = word[5:2]``, ``ix = {word[8:6], (bank - iy - iz) mod 4}``
     - ``iy = word[6:2]``, ``ix = {word[9:7], (bank - iy - iz) mod 4}``
   * - Point record ``y``
     - ``base_y + iy * pitch`` with ``iy`` 0 to 15
     - ``base_y + iy * pitch`` with ``iy`` 0 to 31
   * - Sweep and reset clear, per bank
     - 2,048 operations
     - 4,096 operations
   * - Frame end with no voxel of two hits or more
     - 2,075 cycles
     - 4,123 cycles
   * - Frame end with 16 failing voxels or 8 points in one bank
     - 2,088 cycles
     - 4,136 cycles
   * - Core's ready after ``rst_n`` rises
     - 2,055th rising edge of ``clk``
     - 4,103rd rising edge of ``clk``
   * - Ingress buffer
     - 512 words
     - 1,024 words
   * - Words taken with nothing leaving
     - 514
     - 1,026
   * - ``ID``
     - 0x5C
     - 0x5D

Bank ``(ix + iy + iz) mod 4``, lane ``iz[1:0]`` and ``iz = {word[1:0], lane}`` are the same in both, so successive voxels of a walk still never meet in one bank.
A detection whose hit voxel has ``iy`` from 16 to 31 is inside the derivative's grid and is walked, and a walk leaves the grid where ``iy`` would pass 31 or fall below 0.
The output buffer keeps 512 records.

Frame ends and the rate across frames
-------------------------------------

The 9 cycles per detection of `Throughput`_ hold between frame ends.
At every frame end each bank stops taking updates for its sweep.
With S the length of the frame end in cycles, counted as in `Frames and the sweep`_, over a frame of D detections at the full rate the block therefore takes ``9 + S / D`` cycles per detection, and each frame end leaves about S / 9 detections waiting, since a stream at the full rate is never absorbed across frame ends, only delayed.
For frames in which no bank holds more than 16 voxels of two hits or more, a point counted as two, S is at most 4,136 in the derivative and 2,088 in ``snook_cp``.
Such frames take ``9 + 4,136 / D`` cycles per detection in the derivative (10.01 at D = 4,096) and ``9 + 2,088 / D`` in ``snook_cp`` (9.51 at D = 4,096), and each of their frame ends leaves about 460 detections waiting in the derivative (232 in ``snook_cp``).
Two such frame ends back to back at the full rate leave 920 words queued of the 1,026 that the derivative's ingress takes, and ``det_tready`` stays high, as it does in ``snook_cp`` with 464 of 514 words.
Frames with more such voxels leave more, and two frame ends whose sweeps together take more than about 9,200 cycles in the derivative (4,600 in ``snook_cp``) make ``det_tready`` fall until the second sweep ends.
So does a third frame end before the queue has drained, in both designs.
