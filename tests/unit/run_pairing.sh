#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/pairing_rtl}
seed=${1:-1}

sources=(
  "$root/rtl/scp_reset_pipeline.sv"
  "$root/rtl/scp_sram_256x128.sv"
  "$root/sim/fakeram_256x128.sv"
  "$root/rtl/scp_pairing_insert.sv"
  "$root/rtl/scp_pairing_intake.sv"
  "$root/rtl/scp_pairing_schedule.sv"
  "$root/rtl/scp_pairing_compare.sv"
  "$root/rtl/scp_pairing_record.sv"
  "$root/rtl/scp_pairing_output.sv"
  "$root/rtl/scp_pairing.sv"
  "$root/tests/unit/scp_pairing_tb.sv"
)

mkdir -p "$build"
status=0
for comparators in 4 8 16; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module scp_pairing_tb -GCOMPARATORS=$comparators \
    --Mdir "$build/obj_p$comparators" -o scp_pairing_tb "${sources[@]}" > "$build/build_p$comparators.log" 2>&1
  "$build/obj_p$comparators/scp_pairing_tb" +seed=$seed | tee "$build/run_p$comparators.log"
  grep -q "^PASS" "$build/run_p$comparators.log" || status=1
done
exit $status
