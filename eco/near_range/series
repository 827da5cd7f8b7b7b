ingress.patch
model.patch
gen_cases.patch
cases.patch
snook_cp_tb.patch
