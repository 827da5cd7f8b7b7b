frame_sweep.patch
model.patch
gen_cases.patch
cases.patch
snook_cp_tb.patch
voxel_bank_tb.patch
