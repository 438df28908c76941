#!/bin/sh
# Usage: tests/survivors/run.sh [--self-test] [OUT_DIR]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
survivors="4 5 12 15 27"
limit_s=${SURVIVORS_LIMIT_S:-600}    # seconds a run may take

# ONE RUN
# Called back through xargs: --one OUT_DIR NAME SEED PLUSARGS...
if [ "$1" = "--one" ]; then
  out=$2
  name=$3
  seed=$4
  shift 4
  start=$(date +%s)
  set +e
  cd "$root"
  SIM_THREADS=1 timeout $limit_s tools/simulate.sh copper_dme_tb "$seed" "$out/files.f" "$@" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.rc"
  echo $(($(date +%s) - start)) > "$out/$name.seconds"
  exit 0
fi

self_test=0
if [ "$1" = "--self-test" ]; then
  self_test=1
  shift
fi
out=${1:-$root/build/survivors}
if [ $self_test = 1 ]; then
  out=${1:-$root/build/survivors/self_test}
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)

# SOURCES
# The design and bench files come from design.json, then the kit's SRAM models and the monitor, bound
# into the bench.
python3 - "$root/design.json" > "$out/files.f" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for path in design["files"] + ["tests/models/sg13g2_slgcp_1.sv"] + design["bench"]["files"]:
    print(path)
PY
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for macro in 256x32 256x48 256x64; do
  echo "$sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v" >> "$out/files.f"
done
echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" >> "$out/files.f"
echo "$here/survivor_monitor.sv" >> "$out/files.f"
sed -i "s#^\([^/]\)#$root/\1#" "$out/files.f"

# RUN LIST
# One line a run: name, seed, plusargs, from the design's bench and the extra runs of the same testbench in the
# sign-off configuration. The self-test runs the control case alone with the S3 taint inverted.
if [ $self_test = 1 ]; then
  echo "control 9 +test=control +seed=9 +survivor_self_test" > "$out/runs.txt"
else
  python3 - "$root/design.json" "$root/signoff/copper_dme_common.toml" > "$out/runs.txt" <<'PY'
import json, sys, tomllib
design = json.load(open(sys.argv[1]))
runs = list(design["bench"]["plusargs"])
with open(sys.argv[2], "rb") as config:
    for bench in tomllib.load(config).get("extra_bench", []):
        if bench["top"] != design["bench"]["top"]:
            sys.exit("extra bench %s is not the design's testbench" % bench["top"])
        runs += bench["plusargs"]
for plusargs in runs:
    words = dict(word[1:].split("=", 1) for word in plusargs.split())
    print(words["test"], words.get("seed", "1"), plusargs)
PY
fi

# RUNS
# Eight runs side by side, one simulator thread each.
rm -f "$out"/*.log "$out"/*.rc "$out"/*.seconds
started=$(date +%s)
xargs -P 8 -L 1 "$here/run.sh" --one "$out" < "$out/runs.txt"
elapsed=$(($(date +%s) - started))

# SUMMARY
failed=0
printf '%-14s %-5s %5s' run bench s
for number in $survivors; do
  printf ' %11s' "$number a/b"
done
printf ' %5s\n' model
while read -r name seed rest; do
  log=$out/$name.log
  rc=$(cat "$out/$name.rc" 2>/dev/null || echo none)
  bench=FAIL
  if [ "$rc" = 0 ] && grep -q '^BENCH PASS' "$log"; then
    bench=PASS
  elif [ "$rc" = 124 ]; then
    bench=TIME
  fi
  [ $bench = PASS ] || failed=1
  printf '%-14s %-5s %5s' "$name" $bench "$(cat "$out/$name.seconds" 2>/dev/null)"
  for number in $survivors; do
    line=$(grep "^SURVIVOR $number a=" "$log" || true)
    if [ -z "$line" ]; then
      printf ' %11s' missing
      failed=1
      continue
    fi
    a=$(echo "$line" | sed 's/.* a=\([0-9]*\) .*/\1/')
    b=$(echo "$line" | sed 's/.* b=\([0-9]*\) .*/\1/')
    printf ' %11s' "$a/$b"
    [ "$b" = 0 ] || failed=1
  done
  model=$(grep '^SURVIVOR MODEL' "$log" | sed 's/SURVIVOR MODEL \([0-9]*\) .*/\1/')
  printf ' %5s\n' "${model:-none}"
  [ "$model" = 0 ] || failed=1
done < "$out/runs.txt"
echo "wall time ${elapsed} s, logs in $out"

grep -h '^SURVIVOR FAIL\|^BENCH FAIL' "$out"/*.log || true
if [ $self_test = 1 ]; then
  if [ $failed = 1 ] && grep -q '^SURVIVOR FAIL 5' "$out/control.log"; then
    echo "SELF-TEST PASS: the inverted survivor 5 condition failed the check"
    exit 0
  fi
  echo "SELF-TEST FAIL: the inverted survivor 5 condition did not fail the check"
  exit 1
fi
if [ $failed = 1 ]; then
  echo "SURVIVORS FAIL"
  exit 1
fi
echo "SURVIVORS PASS"
