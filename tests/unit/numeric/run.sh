#!/bin/sh
# Builds and runs one numeric unit bench in the simulator: run.sh normalizer|peak_fitter|warp [seed]
set -e

unit=$1
seed=${2:-1}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build}/numeric/$unit
mkdir -p "$work"

python3 "$here/${unit}_vectors.py" --seed "$seed" --out "$work/vectors.hex" --model "$root/model"

sed "s#^#$here/#" "$here/$unit.f" > "$work/files.f"
"$root/tools/simulate.sh" tb "$seed" "$work/files.f" +vectors="$work/vectors.hex" | tee "$work/run_$seed.log"
grep -q "^PASS" "$work/run_$seed.log"
! grep -q "FAIL\|ERROR\|MISMATCH" "$work/run_$seed.log"
