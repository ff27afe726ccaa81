#!/usr/bin/env bash
# ============================================================================
# clock_compare.sh : clock arrivals of two final databases compared
# ============================================================================
set -euo pipefail

if [[ $# -ne 5 ]]; then
  echo "usage: clock_compare.sh A.odb A.spef B.odb B.spef FOLDER" >&2
  exit 2
fi
work=$5
mkdir -p "$work"
for file in "$1" "$2" "$3" "$4"; do
  [[ -f $file ]] || { echo "clock_compare: $file not found" >&2; exit 2; }
done

# Arrivals in ps at every register and SRAM clock pin, slow and fast corner
for side in a b; do
  if [[ $side == a ]]; then odb=$1; spef=$2; else odb=$3; spef=$4; fi
  ARRIVAL_ODB=$odb ARRIVAL_SPEF=$spef ARRIVAL_OUT=$work/arrivals_$side.txt \
    openroad -exit -no_init -no_splash -threads 4 -log "$work/arrivals_$side.log" scripts/clock_arrivals.tcl \
    > /dev/null 2>&1 || { tail -5 "$work/arrivals_$side.log" >&2; echo "clock_compare: arrivals of $odb failed" >&2; exit 2; }
done

# Every pin whose arrival moved by more than rounding is listed with
# its clock net. A pin present on one side only counts as a difference.
tolerance=${CLOCK_TOLERANCE_PS:-0.05}
awk -v tol="$tolerance" '
  FNR == NR { late[$1] = $2; early[$1] = $3; net[$1] = $4; next }
  {
    seen[$1] = 1
    if (!($1 in late)) { print "DIFF " $1 " only in the second database, net " $4; bad++; next }
    dl = $2 - late[$1]; de = $3 - early[$1]
    d = (dl < 0 ? -dl : dl) > (de < 0 ? -de : de) ? (dl < 0 ? -dl : dl) : (de < 0 ? -de : de)
    if (d > max) max = d
    if (d > tol) { printf "DIFF %s late %+.2f early %+.2f ps, net %s\n", $1, dl, de, $4; bad++ }
    count++
  }
  END {
    for (pin in late) if (!(pin in seen)) { print "DIFF " pin " only in the first database, net " net[pin]; bad++ }
    printf "CLOCK %d pins compared, largest difference %.2f ps, %d over %.2f ps\n", count, max, bad, tol
    if (count == 0) { print "CLOCK FAIL, no pins read"; exit 2 }
    if (bad > 0) { print "CLOCK FAIL"; exit 1 }
    print "CLOCK PASS"
  }' "$work/arrivals_a.txt" "$work/arrivals_b.txt" | tee "$work/compare.txt"
