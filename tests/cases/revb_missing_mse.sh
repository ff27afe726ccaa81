#!/usr/bin/env bash
# ============================================================================
# revb_missing_mse.sh : pick-register check must fail without pick_mse[7]
# ============================================================================
set -euo pipefail

netlist=${1:-build/flow/1_synth.v}
package=${2:-rtl/vhe_pkg.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Bad input: the synthesised netlist without the flip-flop of pick_mse[7]
grep -v 'u_pick\.pick_mse\\\?\[7\\\?\]' "$netlist" > "$work/cut.v"

if python3 scripts/check_revb_registers.py "$work/cut.v" "$package"; then
  echo "revb_missing_mse: the check passed a netlist without pick_mse[7]" >&2
  exit 1
fi
echo "revb_missing_mse: the check failed as it must"
