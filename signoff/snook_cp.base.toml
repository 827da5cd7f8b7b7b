# Snook-CP top level, the settings of both clock grades
design = "designs/snook_cp.json"

# The top's layout is flat with four partitions and three SRAMs, and its tools
# take several times the default time-outs
patience = 3

[vars]
flow = "build/flow/snook_cp/results/ihp-sg13g2/snook_cp/base"
bank = "build/flow/voxel_bank/results/ihp-sg13g2/voxel_bank/base"
views = "build/flow/voxel_bank/abstract"

[files]
synth = "build/synth/snook_cp/snook_cp.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Over 10,000 cells the kit's extra rules run as at a release
[decks]
extra_rules = false

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the flow puts a lockup latch between chain segments on different clocks: after every partition chain's head register and around the ring registers"

[[allow]]
what = "unread_input"
names = ["det_tdata[12]", "det_tdata[13]", "det_tdata[14]", "det_tdata[15]", "det_tdata[16]", "det_tdata[17]", "det_tdata[18]"]
reason = "bits 18 to 12 of the detection word are ignored, as the interface description's detection word states"

# In shift the top group's registers still see the functional ports, which
# keep their functional budgets
[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "pnt_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "pass_*"
modes = ["shift"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# The scan ports carry nothing in functional operation: the test controller
# holds scan_in and ignores scan_out, so they get a nominal budget there.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 1.0]

[[inserted]]
hold = { scan_en = 0, "g_bank.u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the twenty chains after global placement; the partitions' scan inputs, which the RTL ties to the ports and the layout feeds from the chains' head registers through lockup latches, are read only in shift"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers so that the tester drives both resets directly"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_bank.u_bank*.rst_n"]
modes = ["func"]
reason = "each partition takes the raw core reset into its own synchronizer, which the partition's sign-off checks as a reset scheme"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_ring.offer"]
reason = "the commit offer enters the core through u_control_ring.u_offer_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_ring.accept", "u_control_ring.core_loaded", "u_control_ring.geometry_pending", "u_bank_xbar.ready"]
reason = "the accept, reload and status bits enter the ring through u_control_ring.u_core_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control_ring.committed_set", "u_control_ring.offer_reload"]
reason = "the core reads the committed set and its reload flag only while the synchronized offer is high, and the ring changes them only while neither offer nor accept is high"

# The chip grid feeds each rail at five points on TopMetal2, where a strap of
# that rail crosses its bar in the north moat
[power]
sources.VDD = [["TopMetal2", 271.92, 2812.48], ["TopMetal2", 859.44, 2812.48], ["TopMetal2", 1373.52, 2812.48],
               ["TopMetal2", 1961.04, 2812.48], ["TopMetal2", 2548.56, 2812.48]]
sources.VSS = [["TopMetal2", 308.64, 2798.48], ["TopMetal2", 896.16, 2798.48], ["TopMetal2", 1421.74, 2798.48],
               ["TopMetal2", 1924.32, 2798.48], ["TopMetal2", 2511.84, 2798.48]]

[[mutants.keep]]
module = "delay_line"
reason = "its delays are its function, and the shift simulation measures them"

[[mutants.keep]]
module = "sram_2p_512x32"
reason = "its tie-offs are the macro's datasheet settings, and the model ignores the delay inputs"

# Walk bench of one ray engine, which checks each update of random rays against
# the walk rule under backpressure. It builds the engine from the RTL sources,
# so no mutant of the flattened top reaches it.
[[extra_bench]]
top = "ray_engine_walk_tb"
files = ["tb/ray_engine_walk_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Core resets just after the post-reset clear, while the banks return their first
# update credits. Each frame after them fills one bank's update FIFO behind a sweep,
# so a credit kept through the reset loses and repeats updates.
[[extra_bench]]
top = "snook_cp_tb"
files = ["tb/snook_cp_tb.sv"]
plusargs = ["+test=reset_credits +cases=tests/cases"]
