#!/usr/bin/env bash
# Four-state reset check of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=$1
top_netlist=$2
bank_netlist=$3
shift 3
run_sim=${RUN_SIM:-tools/run_sim.sh}
top=${TOP:-}
partition=${PARTITION:-}
srams=${SRAMS:-}
top_design=${XCHECK_TOP_DESIGN:-designs/$top.json}
bank_design=${XCHECK_BANK_DESIGN:-designs/$partition.json}
jobs=${THREADS:-4}
if [ "$jobs" -gt 4 ]; then
    jobs=4
fi

# Check the inputs, since a missing one fails the check
missing=0
for name in TOP PARTITION SRAMS; do
    if [ -z "${!name:-}" ]; then
        echo "xcheck: $name is not set"
        missing=1
    fi
done
for file in "$top_netlist" "$bank_netlist" "$run_sim" "$top_design" "$bank_design"; do
    if [ ! -f "$file" ]; then
        echo "xcheck: $file is missing"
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
    echo "xcheck: no upd_addr input in $bank_netlist"
    echo "0 passed, 1 failed"
    exit 1
fi
design=(--define "CHECK_TOP=$top" --define "CHECK_PARTITION=$partition" --param "ADDRESS_BITS=$((address_msb + 1))")
for sram in $srams; do
    design+=(--sram "$sram")
done

# Read each level's sources. A later argument ORIGINAL=COPY runs a copy of
# one source in its place, to see the check catch a fault.
design_files() {
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}
replace() {
    local file
    local replacement
    for file in "$@"; do
        for replacement in "${replacements[@]}"; do
            if [ "${replacement%%=*}" = "$file" ]; then
                file=${replacement#*=}
                echo "xcheck: $file in place of ${replacement%%=*}" >&2
            fi
        done
        echo "$file"
    done
}
replacements=("$@")
# shellcheck disable=SC2046
mapfile -t top_rtl < <(replace $(design_files "$top_design"))
# shellcheck disable=SC2046
mapfile -t bank_rtl < <(replace $(design_files "$bank_design"))

# Runs: name, level, sources. The top's netlist holds the partitions as
# instances, first of their RTL and then of their netlist.
run_sources() {
    case $1 in
        "${partition}_rtl") echo "${bank_rtl[*]}" ;;
        "${partition}_netlist") echo "$bank_netlist" ;;
        "${top}_rtl") echo "${top_rtl[*]}" ;;
        "${top}_netlist_bank_rtl") echo "$top_netlist ${bank_rtl[*]}" ;;
        "${top}_netlist") echo "$top_netlist $bank_netlist" ;;
    esac
}
runs=("${partition}_rtl" "${partition}_netlist" "${top}_rtl" "${top}_netlist_bank_rtl" "${top}_netlist")

run_one() {
    local name=$1
    local top_level=1
    if [[ $name == "${partition}_"* ]]; then
        top_level=0
    fi
    # shellcheck disable=SC2046
    timeout 900 bash "$run_sim" --top reset_xcheck_tb --param "TOP_LEVEL=$top_level" "${design[@]}" \
        tb/reset_xcheck_tb.sv $(run_sources "$name") > "$out_dir/$name.log" 2>&1
    echo "exit $?" >> "$out_dir/$name.log"
}

# Run side by side, at most one a thread
started=$(date +%s)
for name in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    echo "xcheck: starting $name"
    run_one "$name" &
done
wait
echo "xcheck: all runs ended after $(($(date +%s) - started)) s"

# Print every output's check and judge each run
passed=0
failed=0
for name in "${runs[@]}"; do
    log=$out_dir/$name.log
    grep -E "^(check |xcheck: last|xcheck: end-of-sweep)" "$log" | sed "s/^/  /"
    if tail -n 3 "$log" | grep -q "^XCHECK PASS" && grep -q "^exit 0" "$log"; then
        echo "xcheck: $name pass"
        passed=$((passed + 1))
    else
        echo "xcheck: $name FAIL, see $log"
        grep -iE "error|unknown \(" "$log" | head -n 8 | sed "s/^/  /"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
