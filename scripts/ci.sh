#!/usr/bin/env bash
# Runs the CI steps in order, keeps going after a failure, and ends with the
# count of passed and failed steps. Exits 1 if any step failed.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
jobs="${CI_JOBS:-8}"
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: step $name FAILED"
  fi
  tail -n 25 "build/ci/$name.log"
}

# Bench, coverage and mutants on the RTL
step function signoff run signoff/othrys_hsr.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_function

# Synthesis through global placement and scan stitching, with the flow's checks
step flow make ci-flow NUM_CORES="$jobs"

# Gate-level runs: reset in four states, and a shift through every chain of
# the stitched database
step four_state bash scripts/four_state.sh build/othrys_hsr/1_synth.v
step scan_shift bash scripts/scan_shift.sh build/othrys_hsr/4_2_scan_stitch.odb

# Constraints and taps on the placed database
step early signoff run signoff/othrys_hsr.toml --early build/othrys_hsr/4_2_scan_stitch.odb -j "$jobs" --out build/signoff/ci_early

echo "ci: failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
