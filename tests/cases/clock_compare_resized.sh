#!/usr/bin/env bash
# ============================================================================
# clock_compare_resized.sh : clock comparison must list a resized clock buffer
# ============================================================================

set -euo pipefail

odb=${1:-build/flow/10_final.odb}
spef=${2:-build/flow/10_final.spef}
work=build/cases/clock_compare_resized
for file in "$odb" "$spef"; do
  if [[ ! -f $file ]]; then
    echo "clock_compare_resized: $file is missing" >&2
    exit 1
  fi
done
mkdir -p "$work"

# Copy of the database with one leaf clock buffer a size smaller
cat > "$work/resize.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  set master [[\$inst getMaster] getName]
  set output [\$inst findITerm Y]
  if {[regexp {^BUFx([4-9]|1[0-9])} \$master] && \$output ne "NULL" && [\$output getNet] ne "NULL" &&
      [[\$output getNet] getSigType] eq "CLOCK"} {
    \$inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    puts "resized [\$inst getName] from \$master"
    break
  }
}
write_db $work/resized.odb
TCL
openroad -exit -no_init -no_splash "$work/resize.tcl" > "$work/resize.log" 2>&1
grep -q "^resized" "$work/resize.log" || { echo "clock_compare_resized: no clock buffer resized" >&2; exit 1; }

if scripts/clock_compare.sh "$odb" "$spef" "$work/resized.odb" "$spef" "$work/compare" > "$work/compare.log" 2>&1; then
  echo "clock_compare_resized: FAIL, the comparison passed a resized clock buffer" >&2
  exit 1
fi
if ! grep -q "^DIFF" "$work/compare.log"; then
  echo "clock_compare_resized: FAIL, the comparison stopped without listing a pin" >&2
  tail -5 "$work/compare.log" >&2
  exit 1
fi
echo "clock_compare_resized: PASS, $(grep -c '^DIFF' "$work/compare.log") pins listed for $(grep '^resized' "$work/resize.log")"
