#!/usr/bin/env bash
# Virus activity for the hand-off: the virus run's signal activity over its power window, as VCD
#
# A first run of the bench's virus test gives the power window (its FIGURE power_start_ns and power_end_ns
# lines); a second run of the same build dumps every signal of the block over that window and ends there.
# Fails when the build, a run, the window or the dump is missing.
set -euo pipefail

cd "$(dirname "$0")/.."
out=${OUT:-build/activity}
period_ns=${PERIOD_NS:-0.714}
cell_dir=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
threads=${THREADS:-4}
mkdir -p "$out"

echo "building the bench with signal tracing in $out/obj"
verilator --binary --timing --trace -Wno-fatal --top-module tb -j "$threads" -O3 \
    --Mdir "$out/obj" -o tb_activity -f rtl/euphorbia_hiz_sim.f -f tb/euphorbia_hiz_tb.f tb/activity_dump.sv \
    -v "$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    -v "$cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }

echo "running the virus test for its power window"
"$out/obj/tb_activity" +test=virus "+period_ns=$period_ns" > "$out/virus.log" 2>&1
grep -q '^BENCH PASS$' "$out/virus.log" || { echo "FAIL: the virus test did not pass"; exit 1; }
start=$(awk '$1 == "FIGURE" && $2 == "power_start_ns" {print $3}' "$out/virus.log")
end=$(awk '$1 == "FIGURE" && $2 == "power_end_ns" {print $3}' "$out/virus.log")
[ -n "$start" ] && [ -n "$end" ] || { echo "FAIL: no power window in $out/virus.log"; exit 1; }

echo "dumping the activity from $start ns to $end ns"
rm -f "$out/virus.vcd"
"$out/obj/tb_activity" +test=virus "+period_ns=$period_ns" "+activity=$out/virus.vcd" \
    "+activity_from_ns=$start" "+activity_to_ns=$end" > "$out/dump.log" 2>&1
[ -s "$out/virus.vcd" ] || { echo "FAIL: no activity in $out/virus.vcd"; exit 1; }
first=$(grep -m1 '^#' "$out/virus.vcd" | tr -d '#')
last=$(grep '^#' "$out/virus.vcd" | tail -n 1 | tr -d '#')
unit=$(grep -A1 '\$timescale' "$out/virus.vcd" | tr -d '\n' | sed -e 's/.*\$timescale *//' -e 's/ *\$end.*//')
printf 'virus run of the bench at a %s ns clock period; power window %s to %s ns; VCD time unit %s, first time %s, last %s\n' \
    "$period_ns" "$start" "$end" "$unit" "$first" "$last" | tee "$out/window.txt"
