# Snook-CP top level at the mission's 115 MHz
include = ["signoff/snook_cp.limits.toml", "signoff/snook_cp.base.toml"]

# The layout is built at the 130 MHz grade, and the mission's constraints set
# the core clock back to 8.70 ns
[[mode]]
name = "func"
sdc = ["constraints/snook_cp/func.sdc"]
vars = { clk_period = "8.70" }

[[mode]]
name = "shift"
sdc = ["constraints/snook_cp/shift.sdc"]
vars = { clk_period = "8.70" }

[[mode]]
name = "capture"
sdc = ["constraints/snook_cp/capture.sdc"]
vars = { clk_period = "8.70" }

[[macro]]
name = "voxel_bank"
lef = "$views/voxel_bank.lef"
gds = "$bank/6_final.gds"
report = "build/signoff/voxel_bank/report.json"
lib = { slow = "$views/voxel_bank_slow.lib", typical = "$views/voxel_bank_typ.lib", fast = "$views/voxel_bank_fast.lib" }

[power]
workload = "test=workload,figure,cases=cases"

# Release 2.0 takes the power of registers clocked while idle out by clock
# gating: 80% of release 1.1's 56.64 mW with the partitions, and 80% of the
# top's own 19.64 mW, so that the top's own groups are gated too
[[goal]]
figure = "power_mw"
max = 45.3

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 15.7
