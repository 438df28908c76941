#!/bin/sh
# Usage: tools/simulate.sh TOP SEED FILELIST [NAME=VALUE ...] [+PLUSARG ...] [FILE ...]
set -e
top=$1
seed=$2
list=$3
shift 3

words=""
for word in "$@"; do
  case $word in
    +*) words="$words $word" ;;
    *=*) words="$words -G $word" ;;
    *) words="$words $word" ;;
  esac
done

# The kit's SRAM models need FUNCTIONAL; benches without a timescale run in nanoseconds.
# SIM_THREADS pins the build and the run to that many threads, for runs side by side.
threads=""
if [ -n "$SIM_THREADS" ]; then
  threads="--threads $SIM_THREADS --build-threads $SIM_THREADS"
fi
exec poppy sim --timescale 1ns/1ps +define+FUNCTIONAL -f "$list" --top "$top" --seed "$seed" $threads $words
