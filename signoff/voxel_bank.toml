# Voxel bank partition at the mission's 115 MHz
include = ["signoff/voxel_bank.limits.toml", "signoff/voxel_bank.base.toml"]

# The layout is built at the 130 MHz grade, and the mission's constraints set
# the core clock back to 8.70 ns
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

[power]
workload = "test=workload"

# Release 2.0 takes the power of registers clocked while idle out by clock
# gating: 80% of release 1.1's 9.23 mW at the same workload
[[goal]]
figure = "power_mw"
max = 7.38
