#!/usr/bin/env bash
# Four-state cell models for the gate-level simulation in Icarus
# Usage: scripts/four_state_cells.sh NETLIST OUTPUT_DIR
set -euo pipefail

netlist="$1"
out="$2"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
project="$(cd "$(dirname "$0")/.." && pwd)"

[ -f "$netlist" ] || { echo "four_state_cells: no netlist $netlist"; exit 1; }
mkdir -p "$out"

# Kit models
# The kit's Verilog models are RVT only. They are copied with the LVT and
# SLVT suffixes, since the three Vt flavours share their logic functions.
sources=()
for group in AO INVBUF OA SIMPLE SEQ; do
  file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
  [ -n "$file" ] || { echo "four_state_cells: no $group models in $kit"; exit 1; }
  sources+=("$file")
done
sources+=("$kit/empty.v")

# Every flop and latch output gets a 10 ps delay. With zero-delay cells a
# flop could change before a flop behind a clock gate sees the same edge,
# and that flop would take the new value.
cat "${sources[@]}" \
  | sed -E 's/^(\s*)buf \((QN?), /\1buf #(0.01) (\2, /' > "$out/cells_kit.v"
if [ "$(grep -c 'buf #(0.01)' "$out/cells_kit.v")" -lt 20 ]; then
  echo "four_state_cells: flop outputs not found in the kit models"
  exit 1
fi

# The project's clock gate model stands in for the kit's ICGx2
: > "$out/cells.v"
for vt in L SL; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$out/cells_kit.v" \
    | awk -v skip="ICGx2_ASAP7_75t_L" '
        $1 == "module" { name = $2; sub(/[ (].*/, "", name); dropping = (name == skip) }
        !dropping { print }
        $1 == "endmodule" { dropping = 0 }' >> "$out/cells.v"
done
rm "$out/cells_kit.v"
cp "$project/tb/models/ICGx2_ASAP7_75t_L.sv" "$project/tb/models/fakeregfile_64x64.sv" "$out/"

# Cell types of the netlist
awk '$1 ~ /^[A-Za-z_][A-Za-z0-9_]*$/ && ($2 ~ /^\\/ || $3 ~ /^\(/ || $2 ~ /\(/) &&
     $1 !~ /^(module|input|output|inout|wire|reg|assign|endmodule|supply0|supply1)$/ { print $1 }' \
  "$netlist" | sort -u > "$out/cell_types.txt"
grep -hoE '^module [A-Za-z0-9_]+' "$out/cells.v" "$out"/*.sv | awk '{ print $2 }' | sort -u > "$out/models.txt"
top=$(grep -oE '^module [A-Za-z0-9_]+' "$netlist" | awk '{ print $2 }')
missing=$(comm -23 "$out/cell_types.txt" "$out/models.txt" | grep -vxF -e "$top" || true)
if [ -n "$missing" ]; then
  echo "four_state_cells: no model for: $(echo $missing)"
  exit 1
fi
echo "four_state_cells: $(wc -l < "$out/cell_types.txt") cell types, all modelled"
