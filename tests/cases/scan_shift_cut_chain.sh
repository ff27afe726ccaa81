#!/usr/bin/env bash
# ============================================================================
# scan_shift_cut_chain.sh : scan flush must fail on a cut chain
# ============================================================================

set -euo pipefail

work=build/flow/cases/scan_cut
placed=build/flow/6_place.odb
chains=build/flow/scan_chains.txt
for file in "$placed" "$chains"; do
  [[ -f $file ]] || { echo "scan_shift_cut_chain: $file is missing" >&2; exit 1; }
done
mkdir -p "$work"

# Bad input: the 100th flop of chain 3 takes scan_en as its scan input
flop=$(awk '$1 == "chain" { chain = $2; index_in_chain = 0; next }
            chain == 3 { index_in_chain++; if (index_in_chain == 100) { print; exit } }' "$chains")
[[ -n $flop ]] || { echo "scan_shift_cut_chain: chain 3 has no 100th flop" >&2; exit 1; }
cat > "$work/cut.tcl" <<EOF
read_db $placed
set block [ord::get_db_block]
set inst [\$block findInst {$flop}]
if {\$inst eq "NULL"} { error "no instance $flop" }
set si [\$inst findITerm SI]
\$si disconnect
\$si connect [[\$block findBTerm scan_en] getNet]
puts "cut chain 3 at [\$inst getName]"
write_db $work/6_place.odb
EOF
openroad -exit -no_init -no_splash -threads 4 "$work/cut.tcl" > "$work/cut.log" 2>&1
grep "cut chain" "$work/cut.log"

if scripts/scan_shift.sh "$work/6_place.odb" "$chains"; then
  echo "scan_shift_cut_chain: the flush passed a cut chain" >&2
  exit 1
fi
echo "scan_shift_cut_chain: rejected as expected"
