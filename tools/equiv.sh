#!/bin/bash
# Proves a stitched layout netlist equal to the RTL in functional mode.
set -euo pipefail
work=$1
netlist=$2
synth_dir=$3
threads=$4
shift 4

# The checker refuses links in its paths and inputs in its own folder.
mkdir -p "$work/in"
work=$(realpath "$work")
stages=$(realpath "$synth_dir/stages")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in 256x32 256x48 256x64; do
  libs+=("$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done

# Reference without the scan outputs, which the RTL ties low
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top copper_dme "${lib_args[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"

# Netlist copy without the scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\n\s*scan_out,', '', text, count=1)
text = re.sub(r'\n\s*output \[7:0\] scan_out;', '', text, count=1)
text = re.sub(r'\n\s*assign scan_out\[\d+\] = [^;]*;', '', text)
text = re.sub(r'\(scan_out\[(\d+)\]\)', r'(scan_out_\1_open)', text)
wires = ''.join(f'\n wire scan_out_{bit}_open;' for bit in range(8))
text = re.sub(r'(\n\s*output \[\d+:0\] st_ready;|\n\s*output st_ready;)', r'\1' + wires, text, count=1)
open(sys.argv[2], 'w').write(text)
PY

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: copper_dme
verilog_design2_top: copper_dme
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, cfg_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['$stages']
threads: $threads
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
eqcheck --config job.yaml
