#!/bin/bash
# Proves a netlist equal to the RTL, or to another netlist, in functional mode.
#   equiv.sh rtl WORK NETLIST STAGES THREADS SOURCES..
#   equiv.sh netlist WORK NETLIST GOLDEN_NETLIST THREADS
set -euo pipefail
kind=$1
work=$2
netlist=$3
golden=$4
threads=$5
shift 5

# The checker refuses links in its paths and inputs in its own folder.
mkdir -p "$work/in"
work=$(realpath "$work")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in 256x32 256x48 256x64; do
  libs+=("$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done

# Netlists lose their scan outputs, which the RTL ties low
strip_scan() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\n\s*scan_out,', '', text, count=1)
text = re.sub(r'(scan_in), scan_out,', r'\1,', text, count=1)
text = re.sub(r'\n\s*output \[7:0\] scan_out;', '', text, count=1)
text = re.sub(r'\n\s*assign scan_out\[\d+\] = [^;]*;', '', text)
text = re.sub(r'\(scan_out\[(\d+)\]\)', r'(scan_out_\1_open)', text)
wires = ''.join(f'\n  wire scan_out_{bit}_open;' for bit in range(8))
text = re.sub(r'(\n\s*input \[7:0\] scan_in;)', r'\1' + wires, text, count=1)
open(sys.argv[2], 'w').write(text)
PY
}
strip_scan "$netlist" "$work/in/net.v"

if [ "$kind" = rtl ]; then
  lib_args=()
  for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
  gatesyn ref --top copper_dme "${lib_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"
  golden_files="['in/ref.v', 'in/ref.v.boxes']"
  candidate_files="['in/net.v', 'in/ref.v.boxes']"
  reading="coarse_cells: true
hints: ['$(realpath "$golden")']"
else
  strip_scan "$golden" "$work/in/golden.v"
  golden_files="['in/golden.v']"
  candidate_files="['in/net.v']"
  reading=""
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - $golden_files
  - $candidate_files
verilog_design1_top: copper_dme
verilog_design2_top: copper_dme
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
clock: [clk, cfg_clk]
control_rule: off
constants: {scan_en: 0}
$reading
threads: $threads
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
eqcheck --config job.yaml
