#!/usr/bin/env bash
# ============================================================================
# slvt_share.sh : floorplan check must reject an SLVT share over 32%
# ============================================================================

set -euo pipefail

work=build/flow/cases/slvt_share
placed=build/flow/6_place.odb
if [[ ! -f $placed ]]; then
  echo "slvt_share: $placed is missing; run make -f Makefile.flow place first" >&2
  exit 1
fi
mkdir -p "$work"

# Copy of the placed database with every RVT inverter and buffer in SLVT
cat > "$work/swap.tcl" <<EOF
read_db $placed
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[\$inst getMaster] getName]
  if {[regexp {^((INV|BUF|NAND2|NOR2|AND2|OR2|AO21|OAI21|AOI21)\w*_ASAP7_75t_)R\$} \$name -> stem]} {
    set master [\$db findMaster \${stem}SL]
    if {\$master ne "NULL" && [\$inst swapMaster \$master]} {
      incr swapped
    }
  }
}
puts "swapped \$swapped cells to SLVT"
write_db $work/6_place.odb
EOF
openroad -exit -no_init -no_splash -threads 4 "$work/swap.tcl" > "$work/swap.log" 2>&1
grep swapped "$work/swap.log"

# The check must fail, and for the share
set +e
CHECK_ODB=$work/6_place.odb \
CHECK_CHAINS=build/flow/scan_chains.txt \
CHECK_REPORT=build/flow/reports/6_place.rpt \
  openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?
set -e

grep -E '^(PASS|FAIL)|passed' "$work/check.log"
if [[ $status -eq 0 ]]; then
  echo "slvt_share: the check passed an SLVT share over the limit" >&2
  exit 1
fi
if ! grep -q 'SLVT share .* exceeds' "$work/check.log"; then
  echo "slvt_share: the check failed, but not for the SLVT share" >&2
  exit 1
fi
echo "slvt_share: rejected as expected"
