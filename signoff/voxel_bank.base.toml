# Voxel bank partition, the settings of both clock grades
design = "designs/voxel_bank.json"

[vars]
flow = "build/flow/voxel_bank/results/ihp-sg13g2/voxel_bank/base"

[files]
synth = "build/synth/voxel_bank/voxel_bank.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Port budgets from the top floorplan, as the partition's constraints derive them
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 11.5]
output_ns = [0.0, 13.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 13.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the four chains after global placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizer so that the tester drives the reset directly"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the partition's own synchronizer"

[[mutants.keep]]
module = "sram_2p_512x32"
reason = "its tie-offs are the macro's datasheet settings, and the model ignores the delay inputs"

# Forwarding bench: same-word operations one, two and three cycles apart in
# every lane, with exposure counts past 32768 and both counts near saturation
[[extra_bench]]
top = "voxel_bank_forward_tb"
files = ["tb/voxel_bank_forward_tb.sv"]
plusargs = ["+test=forward_high"]

# Reset bypass bench: a release in test mode acts without the synchronizer's
# two edges, one in functional mode takes them, and an asserted reset clears
# the credit and record outputs with no clock edge in either mode
[[extra_bench]]
top = "voxel_bank_test_reset_tb"
files = ["tb/voxel_bank_test_reset_tb.sv"]
plusargs = ["+test=bypass"]
