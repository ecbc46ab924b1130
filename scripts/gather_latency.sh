#!/bin/sh
set -e
work=$1
limit=$2
shift 2
root=$(pwd)
threads=${THREADS:-4}
if [ "$threads" -gt 4 ]; then
  threads=4
fi

rm -rf "$work"
mkdir -p "$work"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module gather_latency_tb \
  -DGATHER_LIMIT="$limit" --Mdir "$work/obj" "$root/scripts/gather_latency/gather_latency_tb.sv" \
  "$root/scripts/scan_shift/cells.v" "$@" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# the bench ends with $fatal on a failure, and a run without its verdict line fails too
"$work/obj/Vgather_latency_tb" > "$work/run.log" 2>&1 || { grep -v '^-' "$work/run.log" | tail -20; exit 1; }
grep -v '^-' "$work/run.log"
grep -q '^GATHER LATENCY PASS' "$work/run.log"
