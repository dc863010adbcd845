#!/usr/bin/env bash
# Usage: tools/bench_probe.sh RTL_DIR BENCH_DIR PERIOD_NS OUT_DIR PROBE_FILE
# BENCH_DIR holds bench.f and models/ (build/eco/src/tb). Each case leaves its log in OUT_DIR.
set -euo pipefail

rtl_dir=${1:?RTL folder}
bench_dir=${2:?bench folder}
period=${3:?core_clk period in ns}
out=${4:?output folder}
probe=${5:?probe file}
jobs=${JOBS:-4}
sim=${SIM_EXE:-poppy}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
cases=(workload idle reset_core reset_tx reset_ref_axi order shaping capacity gate latency ready_reset regs)

ls "$rtl_dir"/*.sv > /dev/null 2>&1 || { echo "bench_probe: no RTL in $rtl_dir"; exit 1; }
test -f "$bench_dir/bench.f" || { echo "bench_probe: no bench.f in $bench_dir"; exit 1; }
test -f "$probe" || { echo "bench_probe: no probe $probe"; exit 1; }
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rc
sed "s|^tb/|$bench_dir/|" "$bench_dir/bench.f" > "$out/bench.f"

# RUNS
# One simulator thread a case, so that JOBS cases use JOBS cores.
printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} sh -c \
  '"$0" sim --top harwich_dss_tb --timescale 1ns/1ps --threads 1 --build-threads 1 \
       "$1/asap7sc7p5t_AO_RVT_TT_201020.v" "$1/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$1/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
       "$2"/models/*.v "$6"/*.sv -f "$3/bench.f" "$4" +test={} +period_ns="$5" > "$3/{}.log" 2>&1; \
   echo $? > "$3/{}.rc"' "$sim" "$cells" "$bench_dir" "$out" "$probe" "$period" "$rtl_dir"

# SUMMARY
# A case passes only with exit code 0 and the bench's pass line. One with no result line did not run.
passed=0
failed=0
for name in "${cases[@]}"; do
  log=$out/$name.log
  result=$(grep -m 1 -E '^BENCH (PASS|FAIL)' "$log" || true)
  if [ -z "$result" ]; then
    echo "bench_probe: $name produced no result line"; tail -5 "$log"; exit 1
  fi
  if [ "$(cat "$out/$name.rc")" = 0 ] && [ "$result" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -E '^CHECK FAILED' "$log" | sed "s/^/$name: /"
  fi
done

# PROBE LINES
# Lines that repeat are counted, and the idle line of each case is summed.
cat "$out"/*.log | grep -E '^PROBE' > "$out/probe.txt" || true
grep -v '^PROBE idle' "$out/probe.txt" | sort | uniq -c | sort -k2 > "$out/probe_summary.txt" || true
awk '/^PROBE idle/ { high += $3; all += $5 } END { printf "PROBE idle: %d of %d edges with valid low have ready high\n", high, all }' \
    "$out/probe.txt" >> "$out/probe_summary.txt"
cat "$out/probe_summary.txt"
echo "$passed passed, $failed failed"
test "$failed" = 0
