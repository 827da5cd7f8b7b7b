#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

top=$1
netlist=$2
out_dir=$3
clocks=$4
stages=$5
shift 5
sources=("$@")
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs=("$kit"/sg13g2_sram/lib/RM_IHPSG13_2P_{512,1024}x32_c2_bm_bist_slow_1p08V_125C.lib)
sram_lib_options=()
for lib in "${sram_libs[@]}"; do
    sram_lib_options+=(--lib "$lib")
done

# Work in the real folder, with the inputs one folder below, as eqcheck asks
work=$(realpath -m "$out_dir")
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: $top, $netlist against the RTL in $work"

# Write the reference without the scan outputs
gatesyn ref --top "$top" --lib "$cell_lib" "${sram_lib_options[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# Copy the netlist with scan_out turned into a wire
python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(top), text)
if not start:
    sys.exit(f"equiv: no module {top} in {source}")
end = text.index(");", start.end())
ports = text[start.end():end]
kept = [port for port in ports.split(",") if port.strip() != "scan_out"]
text = text[:start.end()] + ",".join(kept) + text[end:]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
if count != 1:
    sys.exit(f"equiv: no output scan_out in {source}")
open(target, "w").write(text)
EOF

# Take the synthesis stages as hints where they exist
hints=""
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# Write the job
clock_list=$(printf "'%s', " $clocks)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cell_lib', '${sram_libs[0]}', '${sram_libs[1]}']
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0, scan_mode: 0}
report_json: 'report.json'
log_file: 'equiv.log'
threads: $threads
budget_wall_s: 900
$hints
EOF
if [ "$(wc -w <<<"$clocks")" -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

# Prove it
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "equiv: exit $status"
exit $status
