#!/usr/bin/env bash
# Build the testbench once and run every test
set -u

cd "$(dirname "$0")/.."
build=${BENCH_DIR:-build/bench}
design_list=${DESIGN_LIST:-rtl/euphorbia_hiz_sim.f}
period_ns=${PERIOD_NS:-0.714}
cell_dir=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
tests=${TESTS:-"virus cells multibin bin_boundary depth_states disp_stall resets test_modes bin_sizes axi random cases"}
threads=${THREADS:-4}
mkdir -p "$build/logs"

# Build
echo "building the testbench in $build"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal --top-module tb -j "$threads" -O3 \
    --Mdir "$build/obj" -o tb_sim -f "$design_list" -f tb/euphorbia_hiz_tb.f \
    -v "$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    -v "$cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    > "$build/logs/build.log" 2>&1; then
  tail -n 30 "$build/logs/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built in $(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)") s"

# Run each test
passed=0
failed=0
total=0
for test in $tests; do
  log="$build/logs/$test.log"
  start=$(date +%s.%N)
  "$build/obj/tb_sim" "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  if grep -q '^BENCH PASS$' "$log" && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|^ERROR' "$log"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %-4s %6.2f s' "$test" "$result" "$seconds"
  grep '^FIGURE' "$log" | sed 's/^FIGURE /  /' | tr '\n' ' '
  echo
  if [ "$result" = FAIL ]; then
    grep -m 5 -E 'ERROR|%Error|BENCH FAIL' "$log" | sed 's/^/    /'
  fi
done

echo "all runs took $(printf '%.1f' "$total") s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
