#!/bin/sh
# Usage: tests/xcheck/run.sh OUT_DIR [+reset_cycles=N]
set -e
out=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

{
  ls "$root"/rtl/*.sv
  echo "$root/tests/models/sg13g2_slgcp_1.sv"
  for macro in 256x32 256x48 256x64; do
    echo "$sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
  done
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$root/tests/xcheck/xcheck_tb.sv"
} > "$out/files.f"

cd "$root"
tools/simulate.sh xcheck_tb 1 "$out/files.f" "$@"
