#!/bin/bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$repo/build/sim}
flow=${FLOW_DIR:-$repo/build/flow}
plan=${PLAN:-$repo/doc/plan.rst}
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(top lane pairing)
fi

# cell models from the platform's Liberty files
cells=$build/cells/asap7_cells.v
if [ ! -s "$cells" ] || [ "$cells" -ot "$repo/scripts/sim_cells.py" ]; then
  mkdir -p "$build/cells"
  python3 "$repo/scripts/sim_cells.py" --output "$cells"
fi

# the newer of the flow's and the sign-off's final netlist, unless given
netlist() {
  local name=$1 given=$2
  if [ -n "$given" ]; then
    echo "$given"
    return
  fi
  local found
  found=$(ls -t "$flow/$name/results/6_final.v" "$repo/build/signoff/$name/layout/final.v" 2>/dev/null | head -n 1 || true)
  echo "${found:-$flow/$name/results/6_final.v}"
}
lane=$(netlist scp_lane "${LANE_NETLIST:-}")
pairing=$(netlist scp_pairing "${PAIRING_NETLIST:-}")
top=$(netlist scp_top "${TOP_NETLIST:-}")

failed=0
for run in "${runs[@]}"; do
  case $run in
    top)
      module=scp_top; level=scp_top; chains=12
      netlists=("$top" "$lane" "$pairing")
      macros=("$repo/sim/fakeram7_128x64.sv" "$repo/sim/fakeram_256x128.sv") ;;
    lane)
      module=scp_lane; level=scp_lane; chains=2
      netlists=("$lane")
      macros=("$repo/sim/fakeram7_128x64.sv") ;;
    pairing)
      module=scp_pairing; level=scp_pairing; chains=2
      netlists=("$pairing")
      macros=("$repo/sim/fakeram_256x128.sv") ;;
    *)
      echo "unknown run $run (top, lane or pairing)"
      exit 2 ;;
  esac
  work=$build/scan/$run
  rm -rf "$work"
  mkdir -p "$work"
  echo "== $run: ${netlists[*]}"

  # netlists as the simulators can read them
  status=0
  python3 "$repo/scripts/legal_netlist.py" --output-dir "$work/legal" "${netlists[@]}" | tee "$work/legal.log" || status=$?
  if [ $status = 1 ]; then
    echo "$run: FAIL, missing netlist"
    failed=1
    continue
  elif [ $status != 0 ]; then
    failed=1
  fi
  mapfile -t netlists < "$work/legal/netlists.txt"

  # chains traced in the netlist
  arguments=()
  for file in "${netlists[@]}"; do
    arguments+=(--netlist "$file")
  done
  for file in "${macros[@]}"; do
    arguments+=(--macros "$file")
  done
  if ! python3 "$repo/scripts/scan_chains.py" --top "$module" --chains "$chains" --cells "$cells" \
      --work "$work" --output "$work/chains.json" "${arguments[@]}" | tee "$work/trace.log"; then
    failed=1
    if [ ! -s "$work/chains.json" ] || grep -q '"traced": false' "$work/chains.json"; then
      echo "$run: FAIL, chains not traced"
      continue
    fi
  fi

  # figures of the plan
  if ! python3 "$repo/scripts/scan_plan.py" --plan "$plan" --chains "$work/chains.json" \
      --level "$level" | tee "$work/plan.log"; then
    failed=1
  fi

  # shift simulation
  python3 "$repo/scripts/scan_shift_tb.py" --chains "$work/chains.json" --output "$work/scan_shift_tb.sv"
  if ! verilator --binary --timing -j 2 --top-module scan_shift_tb --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -CFLAGS -O1 \
      -Mdir "$work/obj" -o scan_shift "$work/scan_shift_tb.sv" "$cells" "${macros[@]}" "${netlists[@]}" \
      > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "$run: FAIL, the bench did not build"
    failed=1
    continue
  fi
  "$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" > "$work/shift.log" 2>&1 || true
  grep -v '^- ' "$work/shift.log"
  if ! grep -q '^SCAN SHIFT PASS' "$work/shift.log"; then
    echo "$run: FAIL"
    failed=1
  elif grep -q '^FAIL' "$work/legal.log" "$work/trace.log" "$work/plan.log"; then
    echo "$run: FAIL, shift passed but the netlist or the plan did not"
  else
    echo "$run: PASS"
  fi
done
exit $failed
