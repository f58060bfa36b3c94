#!/usr/bin/env bash
# Synthesis of one level through OpenROAD-flow-scripts
set -euo pipefail

level=$1
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/flow/$level
work=$build/orfs
results=$work/results/asap7/$level/base

# Start clean, since the flow's own make goes by file dates
rm -rf "$work"
mkdir -p "$work"

# DFFHQx4 has no scan twin, and the platform sets this list itself, so it is
# given here on the command line to win over the platform's.
make -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$root/flow/$level/config.mk" \
  WORK_HOME="$work" \
  NUM_CORES="${NUM_CORES:-6}" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  do-yosys-canonicalize do-yosys

cp "$results/1_2_yosys.v" "$build/1_synth.v"
cp "$work/reports/asap7/$level/base/synth_stat.txt" "$build/synth_stat.txt"
