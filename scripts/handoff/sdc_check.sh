#!/usr/bin/env bash
# Reads each stand-alone SDC in a bare sta at SS and FF, one corner a session, and compares the
# worst slacks with those of a sign-off run
# usage: sdc_check.sh OUT_DIR NETLIST SPEF [SIGNOFF_REPORT_JSON]
set -uo pipefail

out=$1 netlist=$2 spef=$3 report=${4:-}
threads=${THREADS:-4}
here=$(dirname "$0")
mkdir -p "$out/check"
rm -f "$out"/check/*.txt "$out/sdc_check.txt"

fail() { echo "HANDOFF sdc_check: FAIL $*" | tee "$out/sdc_check.txt"; exit 1; }
command -v sta >/dev/null || fail "no sta on PATH"
for mode in func shift; do
    [[ -s $out/tss_$mode.sdc ]] || fail "missing $out/tss_$mode.sdc (make handoff-sdc)"
done

# one session a mode and corner, one thread each
for mode in func shift; do
    for corner in slow fast; do
        echo "$mode $corner"
    done
done | xargs -P "$threads" -L 1 bash -c '
    HANDOFF_SDC='"$out"'/tss_$0.sdc HANDOFF_CORNER=$1 HANDOFF_NETLIST='"$netlist"' HANDOFF_SPEF='"$spef"' \
    HANDOFF_OUT='"$out"'/check/$0_$1 timeout 3600 sta -no_init -no_splash -threads 1 -exit '"$here"'/sdc_slack.tcl \
        > '"$out"'/check/$0_$1.log 2>&1'

# A name that the bare session does not find is a fault of the written SDC.
for log in "$out"/check/*.log; do
    if grep -E -q "not found|^Error|STA-(0349|0350|0351)" "$log"; then
        fail "$(grep -E -m1 "not found|^Error" "$log") in $log"
    fi
done

python3 "$here/sdc_compare.py" "$out" "$report" | tee "$out/sdc_check.txt"
[[ $(cat "$out/sdc_check.txt") == *": PASS "* ]]
