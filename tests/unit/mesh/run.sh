#!/bin/sh
# Build the mesh fitter testbench for each unit count and run every scene in the simulator.
# Usage: tests/unit/mesh/run.sh [SEED] [UNIT COUNTS] [SCENES]

seed=${1:-1}
units=${2:-"1 2 3 4"}
scenes=${3:-"random uniform margins outliers empty collide behind wrap extreme"}
root=$(cd "$(dirname "$0")/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${BUILD_DIR:-$root/build}/mesh
mkdir -p "$out"
cd "$root"
models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
status=0

for scene in $scenes; do
  python3 tests/unit/mesh/mesh_vectors.py --scene "$scene" --seed "$seed" --out "$out/vectors/$scene-$seed"
done

for n in $units; do
  for scene in $scenes; do
    log="$out/sim_${n}_$scene-$seed.log"
    tools/simulate.sh tb_mesh_fitter "$seed" tests/unit/mesh/mesh.f N_UNITS="$n" +vectors="$out/vectors/$scene-$seed" \
      $models > "$log" 2>&1 || true
    if grep -q "^PASS" "$log"; then
      echo "N=$n $scene seed $seed: $(grep RESULT "$log")"
    else
      echo "N=$n $scene seed $seed: FAIL ($log)"
      status=1
    fi
  done
done
exit $status
