#!/bin/sh
# Builds and runs one numeric unit bench in Verilator: run_verilator.sh normalizer|peak_fitter|warp [seed]
set -e

unit=$1
seed=${2:-1}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/numeric/$unit
mkdir -p "$work"

python3 "$here/${unit}_vectors.py" --seed "$seed" --out "$work/vectors.hex" --model "$root/model"

verilator --binary --timing -j 2 -Wno-fatal --top-module tb -Mdir "$work/obj" \
  -F "$here/$unit.f" -o tb_$unit > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

"$work/obj/tb_$unit" +vectors="$work/vectors.hex" +verilator+seed+"$seed" | tee "$work/run_$seed.log"
! grep -q "FAIL\|%Error\|MISMATCH" "$work/run_$seed.log"
