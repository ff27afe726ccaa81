#!/usr/bin/env bash
# ============================================================================
# rotated_macro.sh : floorplan check must reject a rotated SRAM
# ============================================================================

set -euo pipefail

work=build/flow/cases/rotated_macro
placed=build/flow/6_place.odb
if [[ ! -f $placed ]]; then
  echo "rotated_macro: $placed is missing; run make -f Makefile.flow place first" >&2
  exit 1
fi
mkdir -p "$work"

# Copy of the placed database with the first shadow SRAM turned by 180 degrees
cat > "$work/rotate.tcl" <<EOF
read_db $placed
set block [ord::get_db_block]
set names {}
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] getName] eq "fakeram7_2048x39"} {
    lappend names [\$inst getName]
  }
}
set inst [\$block findInst [lindex [lsort -dictionary \$names] 0]]
set box [\$inst getBBox]
set x [\$box xMin]
set y [\$box yMin]
\$inst setPlacementStatus PLACED
\$inst setOrient R180
\$inst setLocation \$x \$y
\$inst setPlacementStatus FIRM
puts "rotated [\$inst getName] to [\$inst getOrient]"
write_db $work/6_place.odb
EOF
openroad -exit -no_init -no_splash -threads 4 "$work/rotate.tcl" > "$work/rotate.log" 2>&1
grep rotated "$work/rotate.log"

# The check must fail, and for the orientation
set +e
CHECK_ODB=$work/6_place.odb \
CHECK_CHAINS=build/flow/scan_chains.txt \
CHECK_REPORT=build/flow/reports/6_place.rpt \
  openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?
set -e

grep -E '^(PASS|FAIL)|passed' "$work/check.log"
if [[ $status -eq 0 ]]; then
  echo "rotated_macro: the check passed a rotated SRAM" >&2
  exit 1
fi
if ! grep -q 'has orientation R180' "$work/check.log"; then
  echo "rotated_macro: the check failed, but not for the orientation" >&2
  exit 1
fi
echo "rotated_macro: rejected as expected"
