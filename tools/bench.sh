#!/usr/bin/env bash
# Bench runs in the simulator
set -uo pipefail

design=$1
out_dir=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out_dir"

# Read the sources, the bench and its runs from the design description
mapfile -t words < <(python3 - "$design" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
print(bench["top"])
print(" ".join(design["files"] + bench["files"]))
for plusargs in bench["plusargs"]:
    print(f"{plusargs} +period_ns={period}")
EOF
)
top=${words[0]}
sources=${words[1]}
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Run each test and keep its log
passed=0
failed=0
for ((index = 2; index < ${#words[@]}; index++)); do
    plusargs=${words[$index]}
    name=$(echo "$plusargs" | awk '{print $1}' | tr -dc 'a-z0-9_=' | tr '=' '_')
    log=$out_dir/$name.log
    echo "bench: $top $plusargs"
    # shellcheck disable=SC2086
    if poppy sim --threads 1 --seed 1 -DFUNCTIONAL -nospecify --top "$top" $models $sources $plusargs > "$log" 2>&1 \
        && tail -n 1 "$log" | grep -q "BENCH PASS" && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        echo "bench: pass, $log"
    else
        failed=$((failed + 1))
        echo "bench: FAIL, $log"
        tail -n 5 "$log"
    fi
done
echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
