# Voxel bank partition, release 1.1: the two-hit rule as an ECO on release 1.0
include = "signoff/voxel_bank.limits.toml"
name = "voxel_bank_eco"
design = "designs/voxel_bank_eco.json"

[vars]
released = "build/flow/voxel_bank/results/ihp-sg13g2/voxel_bank/base"
eco = "build/eco/two_hits/voxel_bank"

[files]
synth = "build/eco/two_hits/synth/voxel_bank/voxel_bank.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# The ECO changes wiring alone: every cell, its place, the clock tree, the
# pins and the outline stay as released
[frozen]
start = "$released/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "release 1.1 changes the sweep's hit-count test by rewiring one input of the zero detect"

# Targets of the ECO, set from the netlist edit before it was run: one gate
# input moves from the count's lowest bit to the next, so two nets are rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2

[[mode]]
name = "func"
sdc = ["constraints/voxel_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voxel_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/voxel_bank/capture.sdc"]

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

[power]
workload = "test=workload"

[[mutants.keep]]
module = "sram_2p_512x32"
reason = "its tie-offs are the macro's datasheet settings, and the model ignores the delay inputs"

# Restoring the release 1.0 rule in the patched copy must fail the bench
[[fault]]
name = "one_hit_rule"
build = "cp rtl/frame_sweep.v build/eco/two_hits/src/rtl/frame_sweep.v"
fails = "bench"
