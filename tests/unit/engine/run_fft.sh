#!/bin/bash
# Build and run the FFT unit bench in the simulator, seeds given as arguments.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/engine/fft
mkdir -p "$out"
printf '%s\n' "$root/rtl/dme_fft_bf1.sv" "$root/rtl/dme_fft_bf2.sv" "$root/rtl/dme_fft_twiddle.sv" \
  "$root/rtl/dme_fft_twiddle8.sv" "$root/rtl/dme_fft32.sv" "$here/tb_fft32.sv" > "$out/files.f"
status=0
for seed in ${@:-1}; do
  info=$(python3 "$here/reference.py" fft "$out" "$seed")
  echo "$info"
  cycles=$(echo "$info" | sed -n 's/fft vectors: \([0-9]*\) cycles, \([0-9]*\) outputs/\1/p')
  outputs=$(echo "$info" | sed -n 's/fft vectors: \([0-9]*\) cycles, \([0-9]*\) outputs/\2/p')
  (cd "$out" && "$root/tools/simulate.sh" tb_fft32 "$seed" "$out/files.f" +vectors="$out" +cycles="$cycles" +outputs="$outputs") | tee "$out/sim_$seed.log" || status=1
  grep -q "0 mismatches" "$out/sim_$seed.log" || status=1
done
exit $status
