# Voxel bank partition at the 130 MHz grade
include = ["signoff/voxel_bank_130.limits.toml", "signoff/voxel_bank.base.toml"]

[[mode]]
name = "func"
sdc = ["constraints/voxel_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voxel_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/voxel_bank/capture.sdc"]

# Run the workload at the grade's period
[power]
workload = "test=workload +period_ns=7.69"

# Release 2.0's power goal scaled by 130/115
[[goal]]
figure = "power_mw"
max = 8.34
