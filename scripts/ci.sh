#!/usr/bin/env bash
# continuous integration: see the README, section Tests
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export TERM=${TERM:-xterm}
jobs=${CI_CORES:-3}
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

verdict() {
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_only() {
  local level=$1
  local checks=$2
  local out=build/ci/signoff/$level
  mkdir -p build/ci
  signoff run "signoff/$level.toml" --only "$checks" --out "$out" -j "$jobs" 2>&1 | tee "build/ci/$level.only.log"
  verdict "build/ci/$level.only.log"
}

signoff_early() {
  local level=$1
  local database=$2
  mkdir -p build/ci
  signoff run "signoff/$level.toml" --early "$database" -j "$jobs" 2>&1 | tee "build/ci/$level.early.log"
  verdict "build/ci/$level.early.log"
}

# tools
step tools bash scripts/install_tools.sh

# reference model
step model python3 -m unittest discover -s model -v

# function at every level, side by side with the flow
signoff_only scp_lane lock,design,bench,coverage,mutants > build/ci/function_lane.log 2>&1 &
lane_job=$!
signoff_only scp_pairing lock,design,bench,coverage,mutants > build/ci/function_pairing.log 2>&1 &
pairing_job=$!
signoff_only scp_top lock,design,bench,coverage,mutants > build/ci/function_top.log 2>&1 &
top_job=$!

# lane through global placement, synthesis of the other levels
step lane_place make -s lane-place NUM_CORES="$jobs"
step pairing_synth make -s pairing-synth NUM_CORES="$jobs"
step top_synth make -s top-synth NUM_CORES="$jobs"

# constraints and taps
step lane_early signoff_early scp_lane build/flow/scp_lane/results/3_place.odb
step pairing_early signoff_early scp_pairing build/flow/scp_pairing/results/1_synth.v
step top_early signoff_early scp_top build/flow/scp_top/results/1_synth.v

# function results
step lane_function wait $lane_job
step pairing_function wait $pairing_job
step top_function wait $top_job
for level in lane pairing top; do
  tail -n 40 build/ci/function_$level.log
done

# floorplan and scan targets
step floorplan_check make -s check-floorplan LEVEL=scp_lane

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
