#!/bin/bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$repo/build/tb}
models=${MODELS:-$build/models}
design=${DESIGN:-$repo/rtl}
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=limits"
  "+test=reset_core"
  "+test=reset_axi"
  "+test=reset_both"
  "+test=config"
  "+test=credit7"
  "+test=credit3"
  "+test=registers"
  "+test=cases"
  "+test=pairing16"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# build, unless REUSE=1 asks for the last one
sources=("$design"/*.sv "$repo"/sim/*.sv "$models"/*.sv "$repo"/tb/scp_tb.sv)
if [ "${REUSE:-0}" != 1 ]; then
  verilator --binary --timing -j "${JOBS:-2}" --top-module scp_tb --timescale 1ns/1ps \
    -Mdir "$build/obj" -o scp_tb "${sources[@]}" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    exit 1
  }
fi

# runs, from the project root
cd "$repo"
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -c 'a-z0-9=\n' '_' | sed 's/^_*test=//')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/scp_tb" $run +period_ns=0.938 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator's own closing lines and the figures do not count as the last line
  last=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal\|^ERROR" "$log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  printf '%-26s %-5s %6.2f s  %s\n' "$run" "$result" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
exit $failed
