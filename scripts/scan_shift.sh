#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : flush every scan chain of a placed database
# ============================================================================
set -euo pipefail

odb=${1:-build/flow/6_place.odb}
chains=${2:-build/flow/scan_chains.txt}
work=build/scan_shift
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for tool in iverilog vvp openroad; do
  command -v "$tool" >/dev/null || { echo "scan_shift: $tool not found" >&2; exit 2; }
done
for file in "$odb" "$chains"; do
  [ -f "$file" ] || { echo "scan_shift: $file not found" >&2; exit 2; }
done
mkdir -p "$work"

# Netlist of the database, with its stitched chains
cat > "$work/write.tcl" <<TCL
read_db $odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL} $work/netlist.v
TCL
openroad -exit -no_init -no_splash -threads 4 "$work/write.tcl" > "$work/write.log" 2>&1 \
  || { cat "$work/write.log" >&2; exit 2; }

# Chain lengths from the stitching list
lengths=()
for chain in $(seq 0 15); do
  count=$(awk -v c="$chain" '$1 == "chain" && $2 == c { print $6 }' "$chains")
  [ -n "$count" ] || { echo "scan_shift: chain $chain missing from $chains" >&2; exit 2; }
  lengths+=("+len$chain=$count")
done

# RVT models under the LVT and SLVT names, which have the same function.
# The flip-flop outputs get 50 ps of delay. With none, a register whose
# clock passes more zero-delay tree buffers than its neighbour's samples
# the neighbour's new value, and a chain loses bits that it keeps in
# silicon (run 11, chain 0).
models=()
for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
  [ -f "$file" ] || { echo "scan_shift: no cell models in $cells" >&2; exit 2; }
  base=$(basename "$file" .v)
  sed -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.05 (QN, int_fwire_IQN);/' \
      -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.05 (Q, int_fwire_IQ);/' \
      "$file" > "$work/$base.v"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$work/$base.v" > "$work/${base}_L.v"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$work/$base.v" > "$work/${base}_SL.v"
  models+=("$work/$base.v" "$work/${base}_L.v" "$work/${base}_SL.v")
done

iverilog -g2012 -o "$work/shift.vvp" -s vhe_scan_shift_tb \
  tb/xcheck/vhe_scan_shift_tb.v "$work/netlist.v" rtl/models/*.sv "${models[@]}" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log" >&2; echo "scan_shift: build failed" >&2; exit 2; }

timeout 1800 vvp -n "$work/shift.vvp" "${lengths[@]}" | tee "$work/run.log" | grep -E "^SCAN"
grep -q "^SCAN PASS" "$work/run.log"
