# Voxel bank partition with 1024-word memories at 115 MHz
include = ["signoff/voxel_bank_1k.limits.toml"]
design = "designs/voxel_bank_1k.json"

[vars]
flow = "build/flow/voxel_bank_1k/results/ihp-sg13g2/voxel_bank_1k/base"

[files]
synth = "build/synth/voxel_bank_1k/voxel_bank_1k.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The constraints are the partition's, with the core clock at 8.70 ns
[[mode]]
name = "func"
sdc = ["constraints/voxel_bank/func.sdc"]
vars = { clk_period = "8.70" }

[[mode]]
name = "shift"
sdc = ["constraints/voxel_bank/shift.sdc"]
vars = { clk_period = "8.70" }

[[mode]]
name = "capture"
sdc = ["constraints/voxel_bank/capture.sdc"]
vars = { clk_period = "8.70" }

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

[power]
workload = "test=workload"

# Outline at 1.3:1 and 52% utilization of cells and SRAMs, derived in the
# specification at the derivative's RTL freeze: 1732.80 x 1334.34 um
[[goal]]
figure = "die_area_um2"
max = 2313000

[[mutants.keep]]
module = "sram_2p_1024x32"
reason = "its tie-offs are the macro's datasheet settings, and the model ignores the delay inputs"

# Forwarding and reset bypass benches of release 3.0, run on the derivative's
# partition: same-word operations one, two and three cycles apart past 32768
# exposures, and a release in test mode two edges ahead of one in functional mode
[[extra_bench]]
top = "voxel_bank_1k_forward_tb"
files = ["tb/voxel_bank_forward_tb.sv"]
defines = ["GRID_1K"]
plusargs = ["+test=forward_high"]

[[extra_bench]]
top = "voxel_bank_1k_test_reset_tb"
files = ["tb/voxel_bank_test_reset_tb.sv"]
defines = ["GRID_1K"]
plusargs = ["+test=bypass"]
