#!/usr/bin/env bash
# Switching activity of one bench run
set -uo pipefail

kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Read the options; the rest are sources and plusargs
tops=()
defines=()
srams=()
log=""
saif=""
scope=""
from_ns=""
to_ns=""
words=()
while [ $# -gt 0 ]; do
    case $1 in
        --top) tops+=(--top "$2"); shift 2 ;;
        --define) defines+=(-D "$2"); shift 2 ;;
        --sram) srams+=("$2"); shift 2 ;;
        --log) log=$2; shift 2 ;;
        --saif) saif=$2; shift 2 ;;
        --scope) scope=$2; shift 2 ;;
        --from-ns) from_ns=$2; shift 2 ;;
        --to-ns) to_ns=$2; shift 2 ;;
        *) words+=("$1"); shift ;;
    esac
done
if [ ${#tops[@]} -eq 0 ] || [ -z "$log" ]; then
    echo "activity: give --top and --log"
    exit 1
fi
if [ ${#srams[@]} -eq 0 ]; then
    echo "activity: no --sram given, so the design's SRAMs would have no model"
    exit 1
fi
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
for sram in "${srams[@]}"; do
    models+=("$kit/sg13g2_sram/verilog/$sram.v")
done
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${models[@]}"; do
    if [ ! -f "$file" ]; then
        echo "activity: $file is missing"
        exit 1
    fi
done

# Count toggles from the window's start and end the run at its end. The
# simulator counts time in picoseconds, the precision of the benches.
window=()
if [ -n "$saif" ]; then
    if [ -z "$scope" ] || [ -z "$from_ns" ] || [ -z "$to_ns" ]; then
        echo "activity: --saif needs --scope, --from-ns and --to-ns"
        exit 1
    fi
    from_ps=$(awk -v ns="$from_ns" 'BEGIN { printf "%d", ns * 1000 }')
    to_ps=$(awk -v ns="$to_ns" 'BEGIN { printf "%d", ns * 1000 }')
    window=(--activity "$saif" --activity-scope "$scope" --activity-from "$from_ps" -timeout "$to_ps")
    rm -f "$saif"
    echo "activity: $scope from $from_ns ns to $to_ns ns into $saif"
fi

# Zero-delay cells, one thread a run, since two runs go side by side
poppy sim --threads 1 --build-threads 1 --seed 1 -DFUNCTIONAL -nospecify "${tops[@]}" \
    "${defines[@]}" "${window[@]}" "${models[@]}" "${words[@]}" > "$log" 2>&1
status=$?
if [ -n "$saif" ]; then
    if [ ! -s "$saif" ]; then
        echo "activity: no activity written, see $log"
        tail -n 5 "$log"
        exit 1
    fi
    echo "activity: written to $saif"
    exit 0
fi
if [ $status -ne 0 ]; then
    echo "activity: the run failed with $status, see $log"
    tail -n 5 "$log"
    exit 1
fi
echo "activity: run logged in $log"
