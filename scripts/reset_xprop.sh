#!/bin/bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$repo/build/sim}
flow=${FLOW_DIR:-$repo/build/flow}
rtl=${RTL_DIR:-$repo/rtl}
bench=$repo/tests/xprop/scp_reset_xprop_tb.v
views=("$@")
if [ ${#views[@]} -eq 0 ]; then
  views=(rtl netlist)
fi

# cell models from the platform's Liberty files
cells=$build/cells/asap7_cells.v
if [ ! -s "$cells" ] || [ "$cells" -ot "$repo/scripts/sim_cells.py" ]; then
  mkdir -p "$build/cells"
  python3 "$repo/scripts/sim_cells.py" --output "$cells"
fi
macros=("$repo/sim/fakeram7_128x64.sv" "$repo/sim/fakeram_256x128.sv")

# the newer of the flow's and the sign-off's final netlist
final_netlist() {
  local found
  found=$(ls -t "$flow/$1/results/6_final.v" "$repo/build/signoff/$1/layout/final.v" 2>/dev/null | head -n 1 || true)
  echo "${found:-$flow/$1/results/6_final.v}"
}

failed=0
for view in "${views[@]}"; do
  work=$build/xprop/$view
  rm -rf "$work"
  mkdir -p "$work"
  case $view in
    rtl)
      # Icarus cannot elaborate the RTL, so Yosys does, without optimization,
      # and its word-level netlist keeps the four-state behaviour of the
      # source's conditions and selects
      sources=("$work/scp_top_rtl.v")
      if ! yosys -q -l "$work/yosys.log" -p "
          read_verilog -lib $cells
          read_verilog -sv -lib ${macros[*]}
          read_slang --top scp_top --ignore-assertions $(ls "$rtl"/*.sv | tr '\n' ' ')
          proc
          bwmuxmap
          opt_clean
          write_verilog -noattr ${sources[0]}" > "$work/yosys.out" 2>&1; then
        tail -20 "$work/yosys.out"
        echo "$view: FAIL, the RTL did not elaborate"
        failed=1
        continue
      fi ;;
    netlist)
      sources=("${TOP_NETLIST:-$flow/scp_top/results/1_synth.v}"
               "${LANE_NETLIST:-$flow/scp_lane/results/1_synth.v}"
               "${PAIRING_NETLIST:-$flow/scp_pairing/results/1_synth.v}") ;;
    final)
      sources=("${TOP_NETLIST:-$(final_netlist scp_top)}"
               "${LANE_NETLIST:-$(final_netlist scp_lane)}"
               "${PAIRING_NETLIST:-$(final_netlist scp_pairing)}") ;;
    *)
      echo "unknown view $view (rtl, netlist or final)"
      exit 2 ;;
  esac
  echo "== $view: ${sources[*]}"
  status=0
  python3 "$repo/scripts/legal_netlist.py" --output-dir "$work/legal" "${sources[@]}" || status=$?
  if [ $status = 1 ]; then
    echo "$view: FAIL, missing netlist"
    failed=1
    continue
  elif [ $status != 0 ]; then
    failed=1
  fi
  mapfile -t sources < "$work/legal/netlists.txt"

  if ! iverilog -g2012 -o "$work/xprop.vvp" -s scp_reset_xprop_tb "$bench" "$cells" "${macros[@]}" "${sources[@]}" \
      > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "$view: FAIL, the bench did not build"
    failed=1
    continue
  fi
  vvp -n "$work/xprop.vvp" > "$work/xprop.log" 2>&1 || true
  grep -v '^record \|^read \|^write ' "$work/xprop.log" | grep -v '\$finish called' || true
  if grep -q '^XPROP PASS' "$work/xprop.log" && [ $status = 0 ]; then
    echo "$view: PASS"
  else
    echo "$view: FAIL"
    failed=1
  fi
done
exit $failed
