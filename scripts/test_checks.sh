#!/usr/bin/env bash
# Runs the project's own sign-off checks on good and bad inputs. Each bad input
# must make its check fail, with a FAIL line or an error, and a non-zero exit.
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cases=tests/cases/checks
work=build/checks/tests
flow_dir=${FLOW_DIR:-build/flow}
signoff_dir=${SIGNOFF_DIR:-build/signoff}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# expect NAME pass|fail|fail:KEY|fail~TEXT COMMAND...; fail:KEY wants that
# check's FAIL line, fail~TEXT an error message holding TEXT
expect() {
  local name=$1 wanted=$2 log=$work/$1.log
  shift 2
  "$@" >"$log" 2>&1
  local status=$?
  local outcome=pass
  if [ $status -ne 0 ]; then
    outcome=fail
    case $wanted in
      fail:*) grep -q "^CHECK ${wanted#fail:} FAIL" "$log" && outcome=$wanted ;;
      fail~*) grep -Eq "^Error: .*(${wanted#fail~})" "$log" && outcome=$wanted ;;
    esac
  elif grep -q '^CHECK [a-z_]* FAIL' "$log"; then
    outcome="FAIL line with exit 0"
  fi
  local shown
  shown=$(grep -m 1 -E "^CHECK [a-z_]* FAIL|^error|^Error" "$log" || grep -m 1 '^CHECK' "$log" || tail -n 1 "$log")
  if [ "$outcome" = "$wanted" ]; then
    passed=$((passed + 1))
    echo "ok      $name: $outcome, $shown"
  else
    failed=$((failed + 1))
    echo "WRONG   $name: $outcome, expected $wanted, $shown (log $log)"
  fi
}

# IR drop added over the levels
for folder in "$cases"/ir/*/; do
  name=$(basename "$folder")
  wanted=fail
  [ "$name" = pass ] && wanted=pass
  expect "ir_$name" $wanted python3 scripts/check_ir_levels.py --signoff-dir "$folder"
done

# summary of the flat sessions
for folder in "$cases"/flat/*/; do
  name=$(basename "$folder")
  wanted=fail
  [ "$name" = pass ] && wanted=pass
  rm -rf "$work/flat_$name"
  cp -r "$folder" "$work/flat_$name"
  expect "flat_summary_$name" $wanted env FLAT_DIR="$work/flat_$name" tclsh scripts/flat_summary.tcl
done

# layout checks, on databases spoiled from the latest stage of each level
stage_odb() {
  local level=$1
  for stage in 6_final 5_3_fillcell 5_2_route 5_1_grt 4_cts 3_place; do
    if [ -f "$flow_dir/$level/results/$stage.odb" ]; then
      echo "$flow_dir/$level/results/$stage.odb"
      return
    fi
  done
  echo "$flow_dir/$level/results/6_final.odb"
}
lane_odb=$(stage_odb scp_lane)
pairing_odb=$(stage_odb scp_pairing)
top_odb=$(stage_odb scp_top)
layout() {
  env LANE_ODB="$1" PAIRING_ODB="$2" TOP_ODB="$3" openroad -no_init -no_splash -threads 1 -exit scripts/check_layout.tcl
}
mutate() {
  local mutation=$1 source=$2 level=$3
  local results=$work/$mutation/$level/results
  local floorplan
  floorplan=$(dirname "$source")/2_1_floorplan.odb
  mkdir -p "$results" "$work/$mutation/$level/logs"
  if [ "$mutation" = shrink ]; then
    cp "$source" "$results/final.odb"
    source=$floorplan
    target=$results/2_1_floorplan.odb
  else
    cp "$floorplan" "$results/" 2>/dev/null
    target=$results/final.odb
  fi
  env SOURCE_ODB="$source" MUTATION="$mutation" MUTATED_ODB="$target" \
    openroad -no_init -no_splash -threads 1 -exit "$cases/layout_mutations.tcl" >"$work/mutate_$mutation.log" 2>&1
  echo "$results/final.odb"
}
echo "layout databases: $lane_odb $pairing_odb $top_odb"
expect layout_missing "fail~missing input" layout "$work/none/6_final.odb" "$pairing_odb" "$top_odb"
expect layout_wrong_design "fail~expected scp_top" layout "$lane_odb" "$pairing_odb" "$lane_odb"
expect layout_slvt fail:slvt_share layout "$(mutate slvt "$lane_odb" scp_lane)" "$pairing_odb" "$top_odb"
expect layout_hold fail:hold_buffer_area layout "$lane_odb" "$(mutate hold "$pairing_odb" scp_pairing)" "$top_odb"
expect layout_channel fail:channel_width layout "$lane_odb" "$pairing_odb" "$(mutate channel "$top_odb" scp_top)"
expect layout_shrink fail:utilization layout "$(mutate shrink "$lane_odb" scp_lane)" "$pairing_odb" "$top_odb"

# flat timing on broken views: sign-off's when there are any, else views made
# from the placed databases
views=$signoff_dir
if [ ! -f "$views/scp_top/layout/final.v" ]; then
  views=$work/placed
  for level in scp_lane scp_pairing scp_top; do
    partition_libs=""
    [ $level = scp_top ] && partition_libs="$flow_dir/scp_lane/results/scp_lane_slow.lib $flow_dir/scp_pairing/results/scp_pairing_slow.lib"
    env PLACED_ODB="$flow_dir/$level/results/3_place.odb" PARTITION_LIBS="$partition_libs" VIEWS_DIR="$views/$level" \
      openroad -no_init -no_splash -threads 1 -exit "$cases/placed_views.tcl" >"$work/views_$level.log" 2>&1
  done
fi
echo "flat timing views: $views"
flat() {
  env MODE=func "$@" FLAT_DIR="$work/flat_timing" \
    timeout 1800 sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl
}
mkdir -p "$work/no_parasitics/layout" "$work/swapped/layout" "$work/swapped/parasitics" "$work/unlinked/layout"
ln -sf "$(realpath "$views/scp_lane/layout/final.v")" "$work/no_parasitics/layout/final.v"
ln -sf "$(realpath "$views/scp_lane/layout/final.v")" "$work/swapped/layout/final.v"
ln -sf "$(realpath "$views/scp_pairing/parasitics/SS.spef")" "$work/swapped/parasitics/SS.spef"
ln -sf "$(realpath "$views/scp_lane/layout/final.v")" "$work/unlinked/layout/final.v"
ln -sfn "$(realpath "$views/scp_lane/parasitics")" "$work/unlinked/parasitics"
expect flat_corner "fail~expected SS or FF" flat CORNER=TT SIGNOFF_DIR="$views"
expect flat_no_parasitics "fail~missing input .*no_parasitics/parasitics/SS.spef" flat CORNER=SS SIGNOFF_DIR="$views" LANE_DIR="$work/no_parasitics"
expect flat_swapped_parasitics "fail~incomplete parasitics|have no parasitics" flat CORNER=SS SIGNOFF_DIR="$views" LANE_DIR="$work/swapped"
expect flat_unlinked "fail~u_pairing is not linked" flat CORNER=SS SIGNOFF_DIR="$views" PAIRING_DIR="$work/unlinked"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
