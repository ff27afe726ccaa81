#!/usr/bin/env bash
# ============================================================================
# reset_xcheck_no_reset.sh : four-state check must fail without a reset
# ============================================================================
set -uo pipefail

# Bad input: the same netlist with neither reset ever asserted
if scripts/reset_xcheck.sh "${1:-build/flow/1_synth.v}" +no_reset +sweep_cycles=30; then
  echo "reset_xcheck_no_reset: the check passed a netlist that was never reset" >&2
  exit 1
fi
echo "reset_xcheck_no_reset: the check failed as it must"
