#!/usr/bin/env bash
# Equivalence of the RTL with an earlier RTL
set -euo pipefail

usage="usage: equiv_rtl.sh TOP OUT_DIR [-clock NAME].. [-blackbox MODULE].. [-rename NEW=OLD].. OLD_FILES.. -- NEW_FILES.. (an old file may be REVISION:PATH)"
if [ $# -lt 2 ]; then
    echo "$usage" >&2
    exit 4
fi

top=$1
out_dir=$2
shift 2
clocks=()
blackboxes=()
renames=()
while [ $# -gt 0 ]; do
    case $1 in
        -clock) clocks+=("$2"); shift 2 ;;
        -blackbox) blackboxes+=("$2"); shift 2 ;;
        -rename) renames+=("$2"); shift 2 ;;
        *) break ;;
    esac
done
old_sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    old_sources+=("$1")
    shift
done
if [ $# -eq 0 ]; then
    echo "equiv_rtl: no -- between the old and the new files; $usage" >&2
    exit 4
fi
shift
new_sources=("$@")
if [ ${#clocks[@]} -eq 0 ] || [ ${#old_sources[@]} -eq 0 ] || [ ${#new_sources[@]} -eq 0 ]; then
    echo "equiv_rtl: a clock, old files and new files are needed; $usage" >&2
    exit 4
fi

threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"
)
project=$(pwd)

# Work in the real folder, with the inputs one folder below, as eqcheck asks
work=$(realpath -m "$out_dir")
rm -rf "$work"
mkdir -p "$work/in" "$work/old"
echo "equiv_rtl: $top, new RTL against old RTL in $work"

# Fetch old files named by commit
old_files=()
for source in "${old_sources[@]}"; do
    if [[ $source == *:* ]]; then
        revision=${source%%:*}
        path=${source#*:}
        mkdir -p "$work/old/$(dirname "$path")"
        git -C "$project" show "$revision:$path" > "$work/old/$path"
        old_files+=("$work/old/$path")
    else
        old_files+=("$source")
    fi
done

# Write the old RTL as the reference
ref_options=(--top "$top")
for library in "${libraries[@]}"; do
    ref_options+=(--lib "$library")
done
for module in "${blackboxes[@]}"; do
    ref_options+=(--blackbox "$module")
done
echo "equiv_rtl: reference from ${#old_files[@]} old files"
gatesyn ref "${ref_options[@]}" --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${old_files[@]}"

# Write the new RTL as generic gates, bit-blasted and not yet optimised,
# with every register of the source kept as in synthesis
echo "equiv_rtl: generic gates from ${#new_sources[@]} new files"
{
    for library in "${libraries[@]}"; do
        echo "read_liberty $library"
    done
    echo "set_register_policy keep"
    echo "set_keep_registers"
    echo "set_design_rules -same_polarity"
    echo "read_rtl -top $top ${blackboxes[*]/#/-blackbox } ${new_sources[*]}"
    echo "link_design $top"
    echo "synthesize -dump blast=$work/new.gates.v -stop_after blast"
} > "$work/gates.tcl"
gatesyn "$work/gates.tcl"
if [ ! -s "$work/new.gates.v" ]; then
    echo "equiv_rtl: no gates were written" >&2
    exit 5
fi

# Give boxes their old instance names, so that eqcheck pairs them by name
# and not by a guess. Under paired registers its guess among the top's four
# partitions failed.
python3 - "$work/new.gates.v" "$work/in/new.gates.v" "${renames[@]}" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:3]
renames = [pair.split("=", 1) for pair in sys.argv[3:]]
instance = re.compile(r"^(\s+)(\S+) (\\\S+ |\S+)(\s*\()$")
count = 0
lines = []
for line in open(source).read().split("\n"):
    match = instance.match(line)
    if match and not match.group(2).startswith("\\$"):
        name = match.group(3).strip()
        plain = name[1:] if name.startswith("\\") else name
        renamed = plain
        for new, old in renames:
            renamed = renamed.replace(new, old)
        if renamed != plain:
            count += 1
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", renamed):
                renamed = "\\" + renamed + " "
            line = match.group(1) + match.group(2) + " " + renamed + match.group(4)
    lines.append(line)
open(target, "w").write("\n".join(lines))
print(f"equiv_rtl: {count} box instances renamed")
PYTHON

# Write the job
clock_list=$(printf "'%s', " "${clocks[@]}")
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/new.gates.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
fine_cells: both
clock: [${clock_list%, }]
report_json: 'report.json'
log_file: 'equiv.log'
threads: $threads
budget_wall_s: 900
EOF
if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

# Prove it
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "equiv_rtl: exit $status"
exit $status
