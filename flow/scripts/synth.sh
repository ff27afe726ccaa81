#!/usr/bin/env bash
# ============================================================================
# synth.sh : synthesis through OpenROAD-flow-scripts
# ============================================================================

set -euo pipefail

build=build/flow
orfs=$build/orfs
results=$orfs/results/asap7/ravenna_vhe/base
threads=$1

# The platform overwrites DONT_USE_CELLS, so the whole list is given on the
# command line. DFFHQx4 has no scan twin and must stay out of the netlist.
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

rm -rf "$orfs" "$build/1_synth.odb" "$build/1_synth.v"
mkdir -p "$build/logs"
env -u MAKEFLAGS -u MAKELEVEL TMPDIR=/tmp \
  make -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$PWD/flow/config.mk" \
  WORK_HOME="$PWD/$orfs" \
  NUM_CORES="$threads" \
  OPENROAD_EXE="$(command -v openroad)" \
  YOSYS_EXE="$(command -v yosys)" \
  DONT_USE_CELLS="$dont_use" \
  synth
cp "$results/1_synth.odb" "$build/1_synth.odb"
cp "$results/1_2_yosys.v" "$build/1_synth.v"

COUNT_ODB=$build/1_synth.odb COUNT_FILE=$build/synth_counts.txt \
  openroad -exit -no_init -no_splash -threads "$threads" \
  -log "$build/logs/1_counts.log" flow/scripts/count_cells.tcl
