#!/usr/bin/env bash
# ============================================================================
# eco_count_moved_macro.sh : ECO count must reject a moved SRAM
# ============================================================================

set -euo pipefail

start=${1:-build/flow/10_final.odb}
work=build/revb/cases/eco_count_moved_macro
if [[ ! -f $start ]]; then
  echo "eco_count_moved_macro: $start is missing" >&2
  exit 1
fi
mkdir -p "$work"

# Copy of the start database with the bus-map SRAM one site to the east and
# one buffer resized
cat > "$work/move.tcl" <<EOF
read_db $start
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] getName] eq "fakeram7_256x32"} {
    lassign [\$inst getLocation] x y
    set status [\$inst getPlacementStatus]
    \$inst setPlacementStatus PLACED
    \$inst setLocation [expr {\$x + 108}] \$y
    \$inst setPlacementStatus \$status
    puts "moved [\$inst getName] by 0.108 um"
    break
  }
}
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
    \$inst swapMaster [[ord::get_db] findMaster BUFx3_ASAP7_75t_R]
    puts "resized [\$inst getName]"
    break
  }
}
write_db $work/moved.odb
EOF
openroad -exit -no_init -no_splash -threads 4 "$work/move.tcl" > "$work/move.log" 2>&1
grep -E '^(moved|resized)' "$work/move.log"

# The count must fail, and for the macro
set +e
ECO_START=$start ECO_RESULT=$work/moved.odb \
  openroad -exit -no_init -no_splash -threads 4 scripts/eco_count.tcl > "$work/count.log" 2>&1
status=$?
set -e

grep -E '^(cells_|macros_|PASS|FAIL)' "$work/count.log"
if [[ $status -eq 0 ]]; then
  echo "eco_count_moved_macro: the count passed a moved SRAM" >&2
  exit 1
fi
if ! grep -q '^FAIL macros changed: u_busmap_seq' "$work/count.log"; then
  echo "eco_count_moved_macro: the count failed, but not for the SRAM" >&2
  exit 1
fi
echo "eco_count_moved_macro: rejected as expected"
