#!/usr/bin/env bash
# Clock tree figures at the slow and the fast corner, one openroad session each
# usage: clock_tree.sh DATABASE [SCHEDULE]
set -uo pipefail

export OWN_DB=${1:-}
export OWN_SCHEDULE=${2:-flow/skew_schedule.tsv}
threads=${THREADS:-4}
mkdir -p build/own

verdict=PASS
lines=()
for corner in slow fast; do
    rm -f build/own/clock_tree_$corner.txt
    OWN_CORNER=$corner timeout 3600 openroad -exit -no_splash -threads "$threads" scripts/own/clock_tree.tcl \
        > build/own/clock_tree_$corner.log 2>&1
    line=$(cat build/own/clock_tree_$corner.txt 2>/dev/null)
    [[ -n $line ]] || line="OWN clock_tree_$corner: FAIL no result, see build/own/clock_tree_$corner.log"
    [[ $line == *": PASS "* ]] || verdict=FAIL
    lines+=("$corner ${line#OWN clock_tree_$corner: }")
done

echo "OWN clock_tree: $verdict ${lines[0]} | ${lines[1]}" | tee build/own/clock_tree.txt
[[ $verdict == PASS ]]
