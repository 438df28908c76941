#!/bin/sh
# Usage: tests/scan/run.sh NETLIST CHAIN_REPORT OUT_DIR
set -e
netlist=$1
report=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Cell models come from the Liberty functions, whose flops update through nonblocking assignments, so the
# zero-delay clock tree does not race the shift. The clock gate is a state table that the reader skips, and
# takes the project's own model.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v"
tclsh "$here/expect.tcl" "$report" > "$out/scan_expect.sv"

cat > "$out/files.f" <<LIST
$out/cells.v
$root/tests/models/sg13g2_slgcp_1.sv
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$netlist
$out/scan_expect.sv
$here/scan_shift_tb.sv
LIST

cd "$root"
tools/simulate.sh scan_shift_tb 1 "$out/files.f"
