#!/bin/sh
# Usage: tools/size_sweep.sh OUT_DIR [UNIT COUNTS]
set -e
out=$1
units=${2:-"1 2 3 4"}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="--lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in 256x32 256x48 256x64; do
  libs="$libs --lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib"
done

# Trial synthesis for area, one run for each mesh unit count, three threads each, side by side
for n in $units; do
  mkdir -p "$out/n$n"
  gatesyn --top copper_dme -G N_MESH_UNITS="$n" $libs --lef "$kit/sg13g2_stdcell/lef/sg13g2_tech.lef" \
    --threads 3 --same-polarity -o "$out/n$n/synth.v" rtl/*.sv > "$out/n$n/synth.log" 2>&1 &
done
wait

for n in $units; do
  echo "N_MESH_UNITS=$n $(grep -h 'FLOW-040' "$out/n$n/synth.log" | sed 's/.*\] //')"
done
