#!/bin/bash
# Run the tile engine bench in the simulator with the normaliser slowed down by each given number of cycles.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0
for extra in ${@:-1 7 18 51}; do
  out=${BUILD_DIR:-$root/build}/engine/latency_$extra
  mkdir -p "$out"
  sed 's/^module dme_normalizer\b/module dme_normalizer_core/' "$root/rtl/dme_normalizer.sv" > "$out/dme_normalizer_core.sv"
  sed "s/parameter int EXTRA = 1/parameter int EXTRA = $extra/" "$here/tb_normalizer_delay.sv" > "$out/tb_normalizer_delay.sv"
  info=$(python3 "$here/reference.py" tile "$out" 1)
  counts=$(echo "$info" | sed -n 's/tile vectors: \([0-9]*\) scans \([0-9]*\) windows \([0-9]*\) tiles \([0-9]*\) drops \([0-9]*\) rows/+scans=\1 +windows=\2 +tiles=\3 +drops=\4 +rows=\5/p')
  printf '%s\n' \
    "$root/rtl/dme_fft_bf1.sv" "$root/rtl/dme_fft_bf2.sv" "$root/rtl/dme_fft_twiddle.sv" "$root/rtl/dme_fft_twiddle8.sv" \
    "$root/rtl/dme_fft32.sv" "$root/rtl/dme_engine_queue.sv" "$out/dme_normalizer_core.sv" "$out/tb_normalizer_delay.sv" \
    "$root/rtl/dme_sram_256x64.sv" "$root/rtl/dme_clock_gate.sv" "$root/rtl/dme_engine.sv" "$root/tests/models/sg13g2_slgcp_1.sv" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$here/tb_engine.sv" \
    > "$out/files.f"
  echo "normaliser latency plus $extra"
  "$root/tools/simulate.sh" tb_engine 1 "$out/files.f" +vectors="$out" $counts | grep -E "FIGURE|errors|Assertion|ERROR" | tee "$out/sim.log" || status=1
  grep -q " 0 errors" "$out/sim.log" || status=1
done
exit $status
