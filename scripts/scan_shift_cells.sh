#!/usr/bin/env bash
# Two-state cell models for the scan shift simulation in Verilator
# Usage: scripts/scan_shift_cells.sh NETLIST OUTPUT_DIR
set -euo pipefail

netlist="$1"
out="$2"
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
project="$(cd "$(dirname "$0")/.." && pwd)"

[ -f "$netlist" ] || { echo "scan_shift_cells: no netlist $netlist"; exit 1; }
mkdir -p "$out"

# Logic and flops from the Liberty functions
# Verilator has no UDP tables, so the kit's Verilog models cannot be used.
# The clock gates come from statetables, which read_liberty skips. Flops
# have no clock-to-output delay. Verilator settles gated and buffered clocks
# before it updates any flop, and a race would drop a stage from a chain,
# which shows as a wrong length.
commands=""
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    lib=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* 2>/dev/null | head -n 1)
    [ -n "$lib" ] || { echo "scan_shift_cells: no $group $vt Liberty in $platform"; exit 1; }
    commands+="read_liberty -ignore_miss_func $lib; "
  done
done
yosys -q -l "$out/cells_yosys.log" -p "$commands opt_clean -purge; write_verilog -noattr $out/cells.v"

# Physical-only cells
for vt in L SL; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$platform/verilog/stdcell/empty.v" >> "$out/cells.v"
done

# Clock gates of other sizes are copies of the project's ICGx2 model
cp "$project/tb/models/ICGx2_ASAP7_75t_L.sv" "$project/tb/models/fakeregfile_64x64.sv" "$out/"
for gate in $(grep -oE '\bICGx[0-9a-zA-Z]+_ASAP7_75t_S?L\b' "$netlist" | sort -u); do
  if [ "$gate" != ICGx2_ASAP7_75t_L ]; then
    sed "s/\bICGx2_ASAP7_75t_L\b/$gate/" "$project/tb/models/ICGx2_ASAP7_75t_L.sv" > "$out/$gate.sv"
  fi
done

# Cell types of the netlist
awk '$1 ~ /^[A-Za-z_][A-Za-z0-9_]*$/ && ($2 ~ /^\\/ || $3 ~ /^\(/ || $2 ~ /\(/) &&
     $1 !~ /^(module|input|output|inout|wire|reg|assign|endmodule|supply0|supply1)$/ { print $1 }' \
  "$netlist" | sort -u > "$out/cell_types.txt"
grep -hoE '^module [A-Za-z0-9_]+' "$out/cells.v" "$out"/*.sv | awk '{ print $2 }' | sort -u > "$out/models.txt"
top=$(grep -oE '^module [A-Za-z0-9_]+' "$netlist" | awk '{ print $2 }')
missing=$(comm -23 "$out/cell_types.txt" "$out/models.txt" | grep -vxF -e "$top" || true)
if [ -n "$missing" ]; then
  echo "scan_shift_cells: no model for: $(echo $missing)"
  exit 1
fi
echo "scan_shift_cells: $(wc -l < "$out/cell_types.txt") cell types, all modelled"
