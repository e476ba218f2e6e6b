#!/usr/bin/env bash
# Flip-flops and cells by unit, from the flat and the unit-kept synthesis of rtl/
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${SIZE_WORK:-$root/build/size}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
results=$work/results/asap7/tss
mkdir -p "$work"

# The flow's make runs on its own, so that variables given to our make do not reach it
unset MAKEFLAGS MFLAGS MAKELEVEL

# Both runs use the flow's own synthesis step and settings. The flat run is the flow's netlist;
# the second keeps every module (SYNTH_MINIMUM_KEEP_SIZE 0), so each unit is mapped alone.
synthesize() {
  local variant=$1
  shift
  make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$work" FLOW_VARIANT="$variant" NUM_CORES=1 "$@" \
    "$results/$variant/1_2_yosys.v" > "$work/$variant.log" 2>&1
}

start=$SECONDS
synthesize flat &
flat_job=$!
synthesize kept SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 &
kept_job=$!

status=0
wait $flat_job || { echo "size_by_unit: flat synthesis failed, see $work/flat.log"; status=1; }
wait $kept_job || { echo "size_by_unit: unit-kept synthesis failed, see $work/kept.log"; status=1; }
[ $status -eq 0 ] || exit 1

python3 "$root/scripts/size_by_unit.py" --flat "$results/flat/1_2_yosys.v" \
  --kept "$results/kept/1_2_yosys.v" --rtl "$root/rtl" --table "$work/size_by_unit.rst"
echo "size_by_unit: $((SECONDS - start)) s, table in $work/size_by_unit.rst"
