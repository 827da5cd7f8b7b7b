Snook-CP release 4.0
====================

Release 4.0 adds a derivative of the block with a voxel grid of 32 x 32 x 16 in 1024-word memories, ``voxel_bank_1k`` and ``snook_cp_1k``, at the mission's 115 MHz, as a second design in the same sources.
Release 3.0's design stays in the main line and keeps its four configurations, so the main line now signs off six: ``voxel_bank``, ``voxel_bank_130``, ``snook_cp``, ``snook_cp_130``, ``voxel_bank_1k`` and ``snook_cp_1k``.
Release 4.0 is commit RELEASE_COMMIT.

The derivative
--------------

The lanes and the ingress buffer use the kit's two-port 1024 x 32 SRAM, and the output merge keeps its two 512 x 32 SRAMs, so the block still places 19 SRAMs.
The update address grows to 14 bits, the sweep and the reset clear to 4,096 operations per bank, the ingress buffer to 1,024 words, and ``ID`` reads 0x5D.
The walk rule, the lane pipeline, the ports and their budgets, the ring, scan and stagger, the pin sides, layers, supply taps and IR shares are release 3.0's.
The interface description gives what differs at the ports, with the frame-end stall and the rate across frames, and the specification derives the sweep bound (4,136 cycles), the buffer's size, both outlines and the power estimate.

Every unit takes the grid's y size from the parameter ``GRID_Y_BITS``, 4 for release 3.0 and 5 for the derivative, whose levels wrap ``voxel_bank`` and ``snook_cp``.
The SRAM wrappers and the four partitions stand in generate blocks, so their instances are named ``g_sram.u_sram`` and ``g_bank.u_bank0`` to ``g_bank.u_bank3`` in both designs.
Release 3.0's netlists are its released ones line for line but for those names, ``make equiv-release-3.0`` proves both levels equal to the RTL of commit e6eef08, and ``make release-3.0`` rebuilds the released DEFs from that commit equal to their checksums (``runs/release-rebuild.rst``).
Because the layout tools order instances by name, the main line's layouts of release 3.0's design are new layouts, and they are signed off in every ``make signoff`` with the released limits.

Verification
------------

The model, the case generator and the benches take the grid as a parameter, and the derivative's benches are the same files under their own tops, chosen by the define ``GRID_1K``.
Release 3.0's 32 case files stay as released, which ``make cases-check`` checks in CI, and the derivative's 21 cases (42 files) stand under ``tests/cases/1k``.
New cases show walks across ``iy`` 16 to 31 and out of the grid at 31 (``upper_walks``), every bank and lane of the address map through the point records (``address_map``), two full-rate frame ends with ``det_tready`` high throughout (``frame_ends``), and each reset alone over the upper words (``reset_upper``).
A new case for both designs, ``reset_credits``, catches a partition's initial credits kept through a core reset just after the clear, which survived the release 3.0 top's mutant check in this release's draw (``runs/mutant-survivors.rst``).

Layout
------

The partition is 1732.80 x 1334.34 um, with its four SRAMs in two rows of two at the outer corner over one pin channel, which global routing took from 4,580 tracks over in the plan's facing pairs to none (``runs/derivative-partition-floorplan.rst``).
The top is a 3554.88 um square with the ingress SRAM at the band's west end and the merge's at its east end.
Its clock trunks are priced on their routing layers before the tree, and after the tree each partition's functional clock is delayed on global-route wires until its hold margins in and out are even, which leaves 38 hold buffers behind the partitions' outputs against release 3.0's 183 (``runs/derivative-top-layout.rst``).
Flat timing now takes its clock reference pins from sign-off's own constraints, so that both runs time the ports from the same reference: release 3.0's pass-through register reads +0.074 ns of hold in flat timing against +0.073 ns in sign-off, where it read +0.001 ns before.
