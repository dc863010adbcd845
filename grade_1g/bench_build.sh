#!/usr/bin/env bash
# Builds the bench in Verilator on the RTL that a design file names, as OUT/obj/bench.
# Usage: grade_1g/bench_build.sh DESIGN_JSON BENCH_LIST OUT
set -euo pipefail

design=$1
bench=$2
out=$3

cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
models=$(python3 -c 'import json, sys; print(" ".join("tb/models/%s.v" % m for m in json.load(open(sys.argv[1]))["macros"]))' "$design")
for file in $rtl $models $(cat "$bench"); do
  test -f "$file" || { echo "bench build: $file is missing"; exit 1; }
done

mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -Wno-ZERODLY --x-initial unique --x-assign unique --top-module harwich_dss_tb --Mdir "$out/obj" -o bench \
    -j 4 "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" $models $rtl -f "$bench" > "$out/build.txt" 2>&1 \
  || { tail -20 "$out/build.txt"; echo "bench build: the bench did not build"; exit 1; }
echo "bench build: $out/obj/bench from $design and $bench"
