#!/usr/bin/env bash
# One simulation with the kit's models
set -uo pipefail

sim=${SIM:-poppy}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
if ! command -v "$sim" > /dev/null; then
    echo "run_sim: the simulator ($sim) is not installed"
    exit 1
fi

# Leave out the models' specify blocks, so that every cell has zero delay,
# unless the bench annotates delays from SDF. Timing checks stay off then.
top=""
delays="-nospecify"
options=()
sources=()
srams=()
while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$2; shift 2 ;;
        --param) options+=(-G "$2"); shift 2 ;;
        --define) options+=(-D "$2"); shift 2 ;;
        --include) options+=(-I "$2"); shift 2 ;;
        --sram) srams+=("$2"); shift 2 ;;
        --timing)
            if [ "$2" != sdf ]; then
                echo "run_sim: unknown timing mode $2"
                exit 1
            fi
            delays="-notimingchecks"
            shift 2 ;;
        *) sources+=("$1"); shift ;;
    esac
done
if [ -z "$top" ]; then
    echo "run_sim: no --top given"
    exit 1
fi
if [ ${#srams[@]} -eq 0 ]; then
    echo "run_sim: no --sram given, so the design's SRAMs would have no model"
    exit 1
fi

models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
for sram in "${srams[@]}"; do
    models+=("$kit/sg13g2_sram/verilog/$sram.v")
done
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${models[@]}"; do
    if [ ! -f "$model" ]; then
        echo "run_sim: $model is missing"
        exit 1
    fi
done

# One thread a run: the callers run several side by side
exec "$sim" sim --threads 1 --build-threads 1 --seed 1 -DFUNCTIONAL "$delays" --top "$top" \
    "${options[@]}" "${models[@]}" "${sources[@]}"
