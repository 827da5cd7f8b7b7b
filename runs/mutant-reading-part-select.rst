Top bench on the mutant check's reading of the RTL
==================================================

The mutant check simulates a flat Verilog netlist that Yosys writes from the RTL, with the kit's cell models, in Verilator.
With no mutant on, nine of the eleven top-level bench runs fail on that netlist and pass on the RTL.
Each fails on the second frame, whose last record arrives without ``pnt_tlast``:

.. code-block:: text

   [cycle 4876] frame 0 received, 2 record(s)
   ERROR at 63190.7 ns, cycle 7263: frame 1: last record 0002000a00090011 (x 17, y 9, z 10, hits 2) came without pnt_tlast
   BENCH FAIL: 1 error(s) in case collide

The workload run passes because it sends a single frame.
The RTL is unchanged, because the fault lies in the simulator's handling of the netlist, and the mutant check stays open until that reading is corrected.

Cause
-----

The output merge notes the buffer address of each frame's last record in a four-slot FIFO:

.. code-block:: verilog

   last_address[9*last_write[1:0]+:9] <= write_pointer[8:0];

Yosys turns this write into a shift and a mask.
The netlist writer prints the shift as an indexed part-select of the 9-bit pointer whose base is the negated slot offset:

.. code-block:: verilog

   assign _0853_ = 4'h9 * \u_output_merge.last_write [1:0];
   assign _0854_ = - _0853_;
   assign _0855_ = $signed(_0854_) < 0 ? 9'h1ff << - _0854_ : 9'h1ff >> _0854_;
   assign _0856_ = - _0853_;
   wire [8:0] _4932_ = \u_output_merge.write_pointer [8:0];
   assign _0857_ = _4932_[$signed(_0856_) +: 36];

For slot 0 the base is 0 and the select lies inside the pointer.
For slots 1 to 3 the base is -9, -18 or -27, so the select is partly out of range.
IEEE 1800-2017 section 11.5.1 returns the bits that are in range and x for the others, and the mask keeps only the bits in range, so the netlist is correct.
Verilator 5.046 instead returns an X constant for the whole select, which the check's ``--x-assign unique`` turns into a random word.
This is the behaviour described in Verilator's open bug report 1027 ("Partly out of range part-select gives wrong runtime result").

Every frame after the first therefore stores a wrong last address.
``at_last`` never matches, ``fetched_last`` and ``pnt_tlast`` stay low, and the bench reports the missing ``pnt_tlast`` once all records of the frame have arrived.

Evidence
--------

The RTL and a named copy of the check's netlist were built with the same bench, and 23 nets of the output merge (ports, pointers, FIFO state and the gated registers) were printed on every falling clock edge of ``collide``.
The traces agree for the first 7,260 cycles, so no race between the derived clocks is involved.
The first difference is ``last_address`` just after the second frame ends, with the write pointer at 0x01b:

.. code-block:: text

   RTL      last_write=2 last_read=1 last_address=000003601 at_last=1
   netlist  last_write=2 last_read=1 last_address=000004201 at_last=0

The six netlist lines above, with the pointer at 0x01b, give these words after the mask:

.. list-table::
   :header-rows: 1

   * - Slot
     - Expected
     - Icarus Verilog 13
     - Verilator 5.046, seed 1
   * - 0
     - 00000001b
     - 00000001b
     - 00000001b
   * - 1
     - 000003600
     - 000003600
     - 00003d800
   * - 2
     - 0006c0000
     - 0006c0000
     - 001a40000
   * - 3
     - 0d8000000
     - 0d8000000
     - 300000000

In a copy of the check's netlist, the part-select was replaced by the equivalent ``{27'd0, _4932_} << _0853_`` and nothing else was changed.
The bench was then rebuilt with the check's own command line.

.. list-table::
   :header-rows: 1

   * - Runs
     - RTL
     - Check's netlist
     - Check's netlist, one line replaced
   * - ``workload``
     - pass
     - pass
     - pass
   * - ``backpressure``, ``collide``, ``config``, ``conflicts``, ``edges``, ``frame_edge``, ``reset_core``, ``reset_ring``, ``thresholds``
     - pass
     - fail
     - pass
   * - ``collide`` with seeds 2 to 11
     - pass
     - fail
     - pass

Sign-off results
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Design and bench
     - pass, 14 and 15 items, 9 cycles per detection
   * - Coverage
     - pass, 100% of lines and 98.8% of branches
   * - Mutants
     - error: with no mutant on, ``test=collide`` fails on the RTL as Yosys reads it
   * - Mutants, scratch copy with the output merge kept as written
     - 23 of 30 caught (at least 26), 19 of 20 in control logic (at least 14)

The last row only shows that the runs pass once the output merge is simulated from its RTL.
Its draw leaves out the output merge, so it is not the design's score, and keeping the output merge out of the check would hide its mutants.
Its survivors are in a ray engine's product register and another's ``z_open`` path, a control ring address constant, the test clock lines, the read-modify-write address forwarding and a bank's exposure register.

What was not checked
--------------------

Other Verilator versions and the full mutant draw were not run.
The gate-level netlists were not examined for the same pattern.

Recoding of the write
---------------------

The last-record addresses are now held as four 9-bit registers written by index (``last_address[last_write[1:0]]``), which is the same logic with no variable part-select for synthesis to turn into a shift.
The comment above the write says why.
With that change, at the commit that introduced it:

.. list-table::
   :header-rows: 1

   * - Check (``--out build/signoff/recoded_write_bench`` and ``build/signoff/recoded_write_mutants``)
     - Result
   * - Design and bench
     - pass, 14 and 15 items, 9 cycles per detection
   * - Coverage
     - pass
   * - Mutants
     - runs now pass with no mutant on; 22 of 30 caught (at least 26), control bar passed

The eight survivors are listed in the check's report and get better tests next.

Better tests for the survivors
------------------------------

The cases and the bench were extended (``walks`` with a distant sensor and a sensor inside the grid, distinct values in every staging register in ``config``, an exposure weight of 200 in ``thresholds``, hits every three cycles on one voxel in ``collide``, and a ``reset_core`` run in capture mode whose reset pulses cut a frame's point output).
``signoff run signoff/snook_cp.toml --only coverage,mutants`` at commit ea7534e then caught 28 of 30 mutants over all modules and 20 of 20 in control logic, with coverage passing.

Two survivors remain, both clock polarities into the banks.
The scan clock inverted into the first stagger line reaches only the bank muxes' test inputs, which are selected only in shift, where the RTL has no chains yet, so the scan shift simulation is where it can be seen.
The core clock inverted into bank 1's mux makes that bank work on the falling edge, and since every partition port is registered the records and frame boundaries stay the same, with some events a cycle earlier; the interface fixes no cycle-exact latency through a bank, and static timing is what sees this fault in silicon.
