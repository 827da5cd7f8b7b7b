# Snook-CP top level at the 130 MHz grade
include = ["signoff/snook_cp_130.limits.toml", "signoff/snook_cp.base.toml"]

[[mode]]
name = "func"
sdc = ["constraints/snook_cp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snook_cp/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/snook_cp/capture.sdc"]

[[macro]]
name = "voxel_bank"
lef = "$views/voxel_bank.lef"
gds = "$bank/6_final.gds"
report = "build/signoff/voxel_bank_130/report.json"
lib = { slow = "$views/voxel_bank_slow.lib", typical = "$views/voxel_bank_typ.lib", fast = "$views/voxel_bank_fast.lib" }

# Run the workload at the grade's period
[power]
workload = "test=workload,figure,cases=cases +period_ns=7.69"

# Release 2.0's power goals scaled by 130/115: the whole top with its
# partitions, and the top's own groups
[[goal]]
figure = "power_mw"
max = 51.2

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 17.7
