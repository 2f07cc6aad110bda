#!/usr/bin/env bash
# Full sign-off: the layout from a clean build, the sign-off command, then
# the project's own checks on the routed design. Keeps going after a failure.
set -uo pipefail

cd "$(dirname "$0")/.."
jobs="${NUM_CORES:-8}"
build=build/othrys_hsr
logs=build/signoff_logs
mkdir -p "$logs"
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "signoff: step $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: step $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff: step $name FAILED"
  fi
  tail -n 15 "$logs/$name.log"
}

check() {
  ODB="$2" openroad -no_init -no_splash -threads "$jobs" -exit "scripts/$1.tcl"
}

# Layout
if ! make final NUM_CORES="$jobs" > "$logs/layout.log" 2>&1; then
  tail -n 30 "$logs/layout.log"
  echo "signoff: the layout did not build"
  exit 1
fi

# Sign-off command
step signoff signoff run signoff/othrys_hsr.toml -j "$jobs" --record --out build/signoff/othrys_hsr

# Own checks
step scan_shift env CHAIN_LIST="$build/reports/scan_chains_ordered.txt" bash scripts/scan_shift.sh "$build/6_final.v"
step four_state bash scripts/four_state.sh "$build/1_synth.v"
for corner in SS TT FF; do
  step "clock_$corner" env CORNER="$corner" ODB="$build/6_final.odb" SPEF="$build/6_final.spef" openroad -no_init -no_splash -threads "$jobs" -exit scripts/check_clock.tcl
done
# Utilization is judged where the floorplan sets it, before the tree, hold
# buffers and fill
step floorplan check check_floorplan "$build/4_5_detail_place.odb"
step vt_share check vt_share "$build/6_final.odb"
step cell_count check cell_count "$build/6_final.odb"
step group_slack make group-slack NUM_CORES="$jobs"

# Kit-update ECO on the frozen build, in a folder of its own
eco=build/othrys_hsr_eco
if make eco-final NUM_CORES="$jobs" > "$logs/eco_layout.log" 2>&1; then
  passed=$((passed + 1))
  echo "signoff: step eco_layout passed"
  step eco_signoff signoff run signoff/othrys_hsr_eco.toml -j "$jobs" --record --out build/signoff/othrys_hsr_eco
  step eco_banned env ODB="$eco/6_final.odb" BANNED_LIST="$eco/kit/banned_cells.txt" \
    openroad -no_init -no_splash -exit scripts/banned_cells.tcl
  step eco_scan_shift env BUILD="$eco" SIM_DIR=build/sims_eco CHAIN_LIST="$build/reports/scan_chains_ordered.txt" bash scripts/scan_shift.sh "$eco/6_final.v"
  for corner in SS TT FF; do
    step "eco_clock_$corner" env CORNER="$corner" ODB="$eco/6_final.odb" SPEF="$eco/6_final.spef" openroad -no_init -no_splash -threads "$jobs" -exit scripts/check_clock.tcl
  done
  # check_floorplan judges a placed database (no fill, chains through
  # buffers only), so the ECO's outline, pins and placement are judged by
  # the [frozen] table of its sign-off configuration instead (run 18: fill
  # gave 96.8% and the hold cells on scan links broke every chain there)
  step eco_vt_share check vt_share "$eco/6_final.odb"
  step eco_cell_count check cell_count "$eco/6_final.odb"
  step views make views NUM_CORES="$jobs"
else
  failed=$((failed + 1))
  failures="$failures eco_layout"
  echo "signoff: step eco_layout FAILED"
  tail -n 30 "$logs/eco_layout.log"
fi

echo "signoff: failed steps:${failures:- none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
