#!/usr/bin/env bash
# Port timing probe runs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=$(mkdir -p "${2:-$root/build/timing_probe}" && cd "${2:-$root/build/timing_probe}" && pwd)

# List a design's sources from its description, taking them from the RTL folder given
sources() {
    python3 - "$root/designs/$1.json" "$rtl" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
print(" ".join(sys.argv[2] + "/" + name.split("/", 1)[1] for name in design["files"]))
PYTHON
}

# Run one probe in its own folder
probe() {
    local name=$1 design=$2 sram=$3
    shift 3
    mkdir -p "$out/$name"
    echo "timing_probe: $name ($design, $*)"
    # shellcheck disable=SC2046
    (cd "$out/$name" && "$root/tools/run_sim.sh" --top timing_probe_tb --sram "$sram" \
        $(sources "$design") "$root/tb/timing_probe_tb.sv" "$@") > "$out/$name.log" 2>&1
    grep -E "^FIGURE|^probe: [0-9]+ passed" "$out/$name.log" > "$out/$name.figures"
    tail -n 1 "$out/$name.figures"
}

# Run the probes three at a time
probe snook_cp snook_cp RM_IHPSG13_2P_512x32_c2_bm_bist +sweep &
probe snook_cp_1k snook_cp_1k RM_IHPSG13_2P_1024x32_c2_bm_bist --sram RM_IHPSG13_2P_512x32_c2_bm_bist \
    --define GRID_1K +sweep &
probe snook_cp_ring60 snook_cp RM_IHPSG13_2P_512x32_c2_bm_bist +ring_only +ring_period_ns=60 &
wait
probe snook_cp_ring80 snook_cp RM_IHPSG13_2P_512x32_c2_bm_bist +ring_only +ring_period_ns=80 &
probe snook_cp_1k_ring80 snook_cp_1k RM_IHPSG13_2P_1024x32_c2_bm_bist --sram RM_IHPSG13_2P_512x32_c2_bm_bist \
    --define GRID_1K +ring_only +ring_period_ns=80 &
wait
grep -h "passed" "$out"/*.figures | awk '{p += $2; f += $4} END {printf "timing_probe: %d passed, %d failed\n", p, f}'
