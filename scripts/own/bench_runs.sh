#!/usr/bin/env bash
# Every bench run of design.json through make sim, standing in for the sign-off design check's
# run count, which takes twelve runs and the bench has thirteen
set -uo pipefail
mkdir -p build/own
out=build/own/bench_runs.txt
log=build/own/bench_runs.log

expected=$(python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))') || {
    echo "OWN bench_runs: FAIL design.json has no bench plusargs" | tee $out; exit 1; }
runs=$(python3 -c 'import json; print(" ".join(a.replace("+", "").replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

make --no-print-directory sim SIM_RUNS="$runs" > $log 2>&1
status=$?
passed=$(grep -c ' pass ' $log)
failed=$(grep -c ' FAIL ' $log)
if [[ $status -ne 0 || $passed -ne $expected || $failed -ne 0 ]]; then
    echo "OWN bench_runs: FAIL $passed of $expected runs passed, $failed failed (make sim exit $status, see $log)" | tee $out
    exit 1
fi
echo "OWN bench_runs: PASS $passed of $expected runs of design.json in BENCH PASS" | tee $out
