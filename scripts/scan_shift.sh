#!/usr/bin/env bash
# Scan shift simulation of the laid-out netlist in Verilator
# Usage: scripts/scan_shift.sh [NETLIST], where NETLIST may be a database.
# CHAIN_LIST and SIM_DIR (default build/sims) may be set.
set -euo pipefail

cd "$(dirname "$0")/.."
build="${BUILD:-build/othrys_hsr}"
netlist="${1:-${NETLIST:-$build/6_final.v}}"
chain_list="${CHAIN_LIST:-$build/reports/scan_chains.txt}"
out="${SIM_DIR:-build/sims}/scan_shift"
python="${PYTHON_EXE:-python3}"
start=$SECONDS

finished=0
trap '[ "$finished" = 1 ] || echo "scan_shift: FAIL, stopped with exit code $?"' EXIT
fail() {
  finished=1
  echo "scan_shift: FAIL, $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chain_list" ] || fail "no chain list $chain_list"
for tool in verilator yosys "$python"; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
rm -rf "$out"
mkdir -p "$out"

# Phase lengths, which also checks the chain list's format
if ! cycles=$("$python" scripts/scan_shift_check.py "$chain_list" --cycles); then
  echo "$cycles"
  fail "chain list $chain_list not read"
fi
read -r both_cycles pclk_cycles clk_cycles <<< "$cycles"

# A database is written out as Verilog first. Its LEFs are inside it.
if [[ "$netlist" == *.odb ]]; then
  command -v openroad > /dev/null || fail "no openroad"
  cat > "$out/write_netlist.tcl" << 'EOF'
read_db $::env(ODB)
write_verilog $::env(NETLIST_OUT)
EOF
  ODB="$netlist" NETLIST_OUT="$out/netlist.v" openroad -no_init -no_splash -exit \
    "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || fail "openroad could not write $netlist as Verilog"
  netlist="$out/netlist.v"
fi
echo "scan_shift: netlist $netlist, chain list $chain_list"

scripts/scan_shift_cells.sh "$netlist" "$out/cells" || fail "cell models"

# Build
# Verilator's -O0 build is quicker in all here, since the run itself takes
# well under a second.
if ! verilator --binary --timing --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -Mdir "$out/obj" -j 4 --build-jobs 4 -CFLAGS -O0 \
    tb/scan_shift_tb.sv "$out/cells/cells.v" "$out"/cells/*.sv "$netlist" \
    > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log" || tail -n 20 "$out/build.log"
  fail "Verilator build failed, see $out/build.log"
fi

# Run
# Flops start from random values.
if ! "$out/obj/Vscan_shift_tb" +both="$both_cycles" +pclk_only="$pclk_cycles" +clk_only="$clk_cycles" \
    +seed=2463534242 +dump="$out/scan_shift.dump" +verilator+rand+reset+2 +verilator+seed+7 \
    > "$out/run.log" 2>&1; then
  tail -n 20 "$out/run.log"
  fail "simulation failed, see $out/run.log"
fi
grep -q "cycles done" "$out/run.log" || fail "simulation did not finish, see $out/run.log"

# Check
if "$python" scripts/scan_shift_check.py "$chain_list" "$netlist" "$out/scan_shift.dump" | tee "$out/check.log"; then
  finished=1
  echo "scan_shift: PASS, 16 chains of the right length and polarity," \
    "$both_cycles + $pclk_cycles + $clk_cycles cycles, $((SECONDS - start)) s"
else
  fail "$(tail -n 1 "$out/check.log" | sed 's/^scan_shift_check: FAIL, //'), $((SECONDS - start)) s"
fi
