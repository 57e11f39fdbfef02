#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/lane_rtl/sim}
mkdir -p "$build"

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module scp_lane_tb -Mdir "$build" -o scp_lane_tb \
  sim/fakeram7_128x64.sv rtl/scp_reset_pipeline.sv rtl/scp_sram_128x64.sv \
  rtl/scp_lane*.sv tests/unit/scp_lane_tb.sv > "$build/build.log"

status=0
for run in "+mode=throughput +pairs=40" "+seed=1" "+seed=2" "+seed=3" "+seed=4" "+mode=small +pairs=300 +seed=5"; do
  "$build/scp_lane_tb" $run +verilator+rand+reset+2 +verilator+quiet | tee "$build/run.log" | grep -E "ERROR|cycles per pair|BENCH|transfers" | head -20
  if ! grep -q "LANE BENCH PASS" "$build/run.log" || grep -q -E "ERROR|FAIL" "$build/run.log"; then
    status=1
  fi
done
exit $status
