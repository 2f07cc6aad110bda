#!/usr/bin/env bash
# Four-state reset simulation of the synthesized netlist in Icarus
# Usage: scripts/four_state.sh [NETLIST], with SIM_DIR (default build/sims)
set -euo pipefail

cd "$(dirname "$0")/.."
build="${BUILD:-build/othrys_hsr}"
netlist="${1:-${NETLIST:-$build/1_synth.v}}"
out="${SIM_DIR:-build/sims}/four_state"
start=$SECONDS

finished=0
trap '[ "$finished" = 1 ] || echo "four_state: FAIL, stopped with exit code $?"' EXIT
fail() {
  finished=1
  echo "four_state: FAIL, $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
rm -rf "$out"
mkdir -p "$out"
echo "four_state: netlist $netlist"

scripts/four_state_cells.sh "$netlist" "$out/cells" || fail "cell models"

# Build
# Icarus reports the kit's "ifnone" edge paths as unsupported. Specify blocks
# are not simulated here, so those lines are dropped from the log.
if ! iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" \
    tb/four_state_tb.sv "$out/cells/cells.v" "$out"/cells/*.sv "$netlist" > "$out/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/build.log" | head -n 20
  fail "Icarus build failed, see $out/build.log"
fi
grep -v 'sorry: ifnone' "$out/build.log" | head -n 20 || true

# Run
if ! vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1; then
  tail -n 20 "$out/run.log"
  fail "simulation failed, see $out/run.log"
fi
grep '^four_state_tb:' "$out/run.log" || true
if grep -q '^four_state_tb: all rules met' "$out/run.log"; then
  finished=1
  echo "four_state: PASS, control outputs known and at their reset values, $((SECONDS - start)) s"
elif grep -q '^four_state_tb: .* rules failed' "$out/run.log"; then
  failed=$(grep '^four_state_tb: FAIL' "$out/run.log" | awk '{ print $3 }' | paste -sd ' ')
  fail "$failed, $((SECONDS - start)) s"
else
  fail "no result in $out/run.log"
fi
