#!/bin/bash
# Build and run the tile engine unit bench in the simulator, seeds given as arguments.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${BUILD_DIR:-$root/build}/engine/tile
mkdir -p "$out"
printf '%s\n' \
  "$root/rtl/dme_fft_bf1.sv" "$root/rtl/dme_fft_bf2.sv" "$root/rtl/dme_fft_twiddle.sv" \
  "$root/rtl/dme_fft_twiddle8.sv" "$root/rtl/dme_fft32.sv" "$root/rtl/dme_engine_queue.sv" \
  "$root/rtl/dme_normalizer.sv" "$root/rtl/dme_sram_256x64.sv" "$root/rtl/dme_clock_gate.sv" \
  "$root/rtl/dme_engine.sv" "$root/tests/models/sg13g2_slgcp_1.sv" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$here/tb_engine.sv" > "$out/files.f"
status=0
for seed in ${@:-1}; do
  info=$(python3 "$here/reference.py" tile "$out" "$seed")
  echo "$info"
  counts=$(echo "$info" | sed -n 's/tile vectors: \([0-9]*\) scans \([0-9]*\) windows \([0-9]*\) tiles \([0-9]*\) drops \([0-9]*\) rows/+scans=\1 +windows=\2 +tiles=\3 +drops=\4 +rows=\5/p')
  "$root/tools/simulate.sh" tb_engine "$seed" "$out/files.f" +vectors="$out" $counts | tee "$out/sim_$seed.log" || status=1
  grep -q " 0 errors" "$out/sim_$seed.log" || status=1
done
exit $status
