#!/usr/bin/env bash
# Scan shift simulation of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=$1
top_netlist=$2
bank_netlist=$3
scan_dir=$4
run_sim=${RUN_SIM:-tools/run_sim.sh}
top=${TOP:-}
partition=${PARTITION:-}
core_path=${CORE_PATH:-}
srams=${SRAMS:-}
jobs=${THREADS:-4}
if [ "$jobs" -gt 4 ]; then
    jobs=4
fi
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
slow_lib=$cell_lib/sg13g2_stdcell_slow_1p08V_125C.lib
fast_lib=$cell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Check the inputs, since a missing one fails the check
missing=0
for name in TOP PARTITION SRAMS; do
    if [ -z "${!name:-}" ]; then
        echo "shift: $name is not set"
        missing=1
    fi
done
for file in "$top_netlist" "$bank_netlist" "$scan_dir/$top/scan/$top.chains" \
    "$scan_dir/$partition/scan/$partition.chains" "$slow_lib" "$fast_lib" "$run_sim"; do
    if [ ! -f "$file" ]; then
        echo "shift: $file is missing"
        missing=1
    fi
done
if [ "$missing" -ne 0 ]; then
    echo "0 passed, 1 failed"
    exit 1
fi
mkdir -p "$out_dir"

# Read the partition's address width from its netlist
address_msb=$(sed -nE 's/^\s*input\s+\[([0-9]+):0\]\s+upd_addr;.*/\1/p' "$bank_netlist" | head -n 1)
if [ -z "$address_msb" ]; then
    echo "shift: no upd_addr input in $bank_netlist"
    echo "0 passed, 1 failed"
    exit 1
fi
design=(--define "CHECK_TOP=$top" --define "CHECK_PARTITION=$partition" --param "ADDRESS_BITS=$((address_msb + 1))")
for sram in $srams; do
    design+=(--sram "$sram")
done

# Write each level's chain view and delays
for level in "$partition" "$top"; do
    netlists=(--netlist "$bank_netlist")
    if [ "$level" = "$top" ]; then
        netlists+=(--netlist "$top_netlist")
    fi
    if ! python3 scripts/scan_shift_prepare.py --level "$level" --partition "$partition" --core-path "$core_path" \
        --scan-dir "$scan_dir" "${netlists[@]}" --liberty "slow=$slow_lib" --liberty "fast=$fast_lib" \
        --out "$out_dir/$level" --spare-prefix "$SPARE_PREFIX"; then
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Runs: name, level, corner, plusargs, longest first. The three named after
# a violation break the scan_en rule of the interface description and must
# show the failure it prevents. They skip the flush and unload only as far as
# the bank chains reach, which is enough to show it.
runs=(
    "${top}_slow $top slow +vcd=$out_dir/${top}_shift.vcd"
    "${top}_fast $top fast"
    "early_fall $top slow +violation=early_fall +flush=0 +unload=300"
    "ring_high $top slow +violation=ring_high +flush=0 +unload=300"
    "early_rise $top slow +violation=early_rise +flush=0 +unload=300"
    "${partition}_slow $partition slow"
    "${partition}_fast $partition fast"
)

run_one() {
    local name=$1 level=$2 corner=$3
    shift 3
    local sources=(tb/scan_shift_tb.sv "$bank_netlist")
    local top_level=0
    if [ "$level" = "$top" ]; then
        sources+=("$top_netlist")
        top_level=1
    fi
    local begun
    begun=$(date +%s)
    timeout 900 bash "$run_sim" --top scan_shift_tb --param "TOP_LEVEL=$top_level" "${design[@]}" \
        --include "$out_dir/$level" --timing sdf "${sources[@]}" "+sdf=$out_dir/$level/$corner.sdf" "$@" > "$out_dir/$name.log" 2>&1
    echo "exit $?" >> "$out_dir/$name.log"
    echo "shift: $name ended after $(($(date +%s) - begun)) s"
}

# Run side by side, at most one a thread
started=$(date +%s)
for run in "${runs[@]}"; do
    # shellcheck disable=SC2086
    set -- $run
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    echo "shift: starting $1 ($2, $3 corner)"
    run_one "$@" &
done
wait
echo "shift: all runs ended after $(($(date +%s) - started)) s"

# Judge a run that keeps the rule by its own verdict
passed=0
failed=0
judge_clean() {
    local name=$1 log=$out_dir/$1.log
    grep -E "^(flush|chain [0-9]+:)" "$log" | grep -v "^flush: chain .* pass" | sed "s/^/  /"
    if tail -n 3 "$log" | grep -q "^SHIFT PASS" && grep -q "^exit 0" "$log"; then
        echo "shift: $name pass"
        passed=$((passed + 1))
    else
        echo "shift: $name FAIL, see $log"
        grep -E "^(missed|ERROR|.*error)" "$log" | head -n 8 | sed "s/^/  /"
        failed=$((failed + 1))
    fi
}

# Judge a run that breaks the rule by where it missed: only the checks and
# chains named may miss, and at least one of them must
judge_broken() {
    local name=$1 check=$2 allowed=$3 log=$out_dir/$1.log
    local line
    local ok=1
    grep "^missed" "$log" | sed "s/^/  /"
    for kind in flush load capture unload; do
        line=$(grep "^missed $kind:" "$log" | sed "s/^missed $kind://")
        if [ -z "$line" ]; then
            ok=0
        elif [ "$kind" = "$check" ]; then
            for chain in $line; do
                if [ "$chain" = none ] || ! echo " $allowed " | grep -q " $chain "; then
                    ok=0
                fi
            done
        elif [ "$line" != " none" ]; then
            ok=0
        fi
    done
    if [ "$ok" -eq 1 ] && tail -n 3 "$log" | grep -q "^SHIFT FAIL"; then
        echo "shift: $name failed as expected, $check misses in chains$(grep "^missed $check:" "$log" | cut -d: -f2)"
        passed=$((passed + 1))
    else
        echo "shift: $name FAIL, the broken rule did not show as expected, see $log"
        failed=$((failed + 1))
    fi
}

# The bank chains are the top's chains that pass through a partition
bank_chains=$(awk -v partition="$partition" '$1 == "chain" {chain = $2} $2 == partition {print chain}' \
    "$scan_dir/$top/scan/$top.chains" | sort -nu | paste -sd " ")
if [ -z "$bank_chains" ]; then
    echo "shift: FAIL no chain of $top passes through $partition"
    failed=$((failed + 1))
fi
for name in "${partition}_slow" "${partition}_fast" "${top}_slow" "${top}_fast"; do
    judge_clean "$name"
done
judge_broken early_fall load "$bank_chains"
judge_broken ring_high load "0"
judge_broken early_rise unload "$bank_chains"

# Say where the shift activity went
window=$(grep -E "activity dump (on|ends) at" "$out_dir/${top}_slow.log" | sed "s/.* at //" | paste -sd " " | sed "s/ ps / to /")
if [ -f "$out_dir/${top}_shift.vcd" ] && [ -n "$window" ]; then
    echo "shift: activity of the top's shift window, $window, in $out_dir/${top}_shift.vcd (scope scan_shift_tb.g_level.dut)"
else
    echo "shift: FAIL, no shift activity written"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
