#!/usr/bin/env bash
# Runs bench cases on the RTL from random start states, one run per case and seed, and fails unless every run passes.
# Usage: scripts/seed_sweep.sh [-j JOBS] [-s FIRST:LAST] [-o DIR] [-d DESIGN_JSON] [-f BENCH_LIST] [-p PERIOD_NS] [CASE ...]
# Run from the project's root; the design file names the RTL, the bench list the bench. Without -p the bench runs at
# its own default core_clk period.
set -euo pipefail

jobs=4
seeds=1:20
out=build/seed_sweep
design=design.json
bench=tb/bench.f
period=""
while getopts "j:s:o:d:f:p:" option; do
  case $option in
    j) jobs=$OPTARG ;;
    s) seeds=$OPTARG ;;
    o) out=$OPTARG ;;
    d) design=$OPTARG ;;
    f) bench=$OPTARG ;;
    p) period=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(workload idle reset_core reset_tx reset_ref_axi order shaping capacity gate latency ready_reset regs)
fi
first=${seeds%:*}
last=${seeds#*:}

# BUILD
# Every variable starts at its own random value, as flops and latches do at power-up.
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
models=$(python3 -c 'import json, sys; print(" ".join("tb/models/%s.v" % m for m in json.load(open(sys.argv[1]))["macros"]))' "$design")
mkdir -p "$out"
rm -f "$out"/*.log
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -Wno-ZERODLY --x-initial unique --x-assign unique --top-module harwich_dss_tb --Mdir "$out/obj" -o bench \
    -j "$jobs" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" $models $rtl -f "$bench" > "$out/build.txt" 2>&1 \
  || { tail -20 "$out/build.txt"; echo "seed sweep: the bench did not build"; exit 1; }

# RUNS
period_arg=${period:+"+period_ns=$period"}
ulimit -s 1000000
for name in "${cases[@]}"; do
  for seed in $(seq "$first" "$last"); do
    echo "$name $seed"
  done
done | xargs -P "$jobs" -L 1 sh -c \
  '"$0/obj/bench" +test=$2 +verilator+rand+reset+2 +verilator+seed+$3 $1 > "$0/$2.seed$3.log" 2>&1; echo $? > "$0/$2.seed$3.rc"' \
  "$out" "$period_arg"

# SUMMARY
# A run passes only with exit code 0 and the bench's own pass line.
passed=0
failed=0
for name in "${cases[@]}"; do
  for seed in $(seq "$first" "$last"); do
    log=$out/$name.seed$seed.log
    if [ "$(cat "$out/$name.seed$seed.rc" 2>/dev/null)" = 0 ] && grep -q '^BENCH PASS' "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "FAIL $name seed $seed: $(grep -m 1 -E 'CHECK FAILED|BENCH FAIL|Error|Assertion' "$log" || echo 'no result line')"
    fi
  done
done
echo "$passed passed, $failed failed"
test "$failed" = 0
