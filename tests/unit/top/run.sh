#!/bin/sh
# Build and run one unit testbench of the top-level blocks in the simulator.
# Usage: tests/unit/top/run.sh NAME [SEED]   (NAME.f lists the sources, tb_NAME is the top)
set -e
name=$1
seed=${2:-1}
root=$(cd "$(dirname "$0")/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${BUILD_DIR:-$root/build}/top/$name
mkdir -p "$out"
cd "$root"
models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

tools/simulate.sh "tb_$name" "$seed" "tests/unit/top/$name.f" $models | tee "$out/sim_run.log"
grep -q "^PASS" "$out/sim_run.log"
