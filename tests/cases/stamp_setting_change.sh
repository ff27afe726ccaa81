#!/usr/bin/env bash
# ============================================================================
# stamp_setting_change.sh : a changed recipe setting reruns its stage
# ============================================================================

set -euo pipefail

work=build/cases/stamp_setting_change
rm -rf "$work"
mkdir -p "$work"
stamp=$PWD/flow/scripts/stamp.sh

# Stage whose only setting is a recipe variable
cat > "$work/Makefile" <<MAKE
SETTING ?= 1
stage:
	@bash $stamp stamps/stage.sha256 --in Makefile.in --out result.txt \\
	  -- \$(MAKE) --no-print-directory run-stage
run-stage:
	echo "setting \$(SETTING)" > result.txt
	echo run >> runs.txt
MAKE
echo input > "$work/Makefile.in"

runs() {
  wc -l < "$work/runs.txt" 2>/dev/null || echo 0
}

make -s -C "$work" stage >/dev/null
make -s -C "$work" stage >/dev/null
if [[ $(runs) -ne 1 ]]; then
  echo "stamp_setting_change: FAIL, an unchanged stage ran $(runs) times" >&2
  exit 1
fi

make -s -C "$work" stage SETTING=2 >/dev/null
if [[ $(runs) -ne 2 || $(cat "$work/result.txt") != "setting 2" ]]; then
  echo "stamp_setting_change: FAIL, a changed setting did not rerun the stage" >&2
  exit 1
fi

echo "stamp_setting_change: PASS, the stage reran on a changed setting only"
