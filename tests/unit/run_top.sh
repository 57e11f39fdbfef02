#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$repo/build/top_rtl}
stubs=${STUBS:-}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# lint of the top's own units
for module in scp_top_reset scp_top_credit scp_top_hit_buffer scp_top_distributor scp_top_counters scp_top_registers; do
  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module "$module" \
    "$repo/rtl/$module.sv" "$repo/rtl/scp_reset_pipeline.sv"
done

# sources: the whole rtl folder, or the top alone with the partitions from STUBS
if [ -n "$stubs" ]; then
  sources=("$repo"/rtl/scp_top*.sv "$repo/rtl/scp_reset_pipeline.sv" "$repo/rtl/scp_clock_gate.sv" "$stubs"/*.sv)
  stub_partitions=1
else
  sources=("$repo"/rtl/*.sv "$repo"/sim/*.sv)
  stub_partitions=0
fi

# smoke bench
verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module scp_top_smoke_tb -GSTUB_PARTITIONS=$stub_partitions \
  --Mdir "$build/obj_smoke" -o scp_top_smoke \
  "$here/scp_top_smoke_tb.sv" "${sources[@]}" "$cells" > "$build/build_smoke.log" 2>&1 \
  || { tail -40 "$build/build_smoke.log"; exit 1; }
"$build/obj_smoke/scp_top_smoke" | tee "$build/scp_top_smoke.log"
grep -q '^PASS$' "$build/scp_top_smoke.log"
