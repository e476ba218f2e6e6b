#!/usr/bin/env bash
# Checks run on every landing; each step counts, and any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Each step writes its own log and its status; the log is shown when the step ends.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*" > build/ci/$name.log
  if "$@" >> build/ci/$name.log 2>&1; then
    echo "=== $name: pass ($((SECONDS - start)) s)" >> build/ci/$name.log
    echo pass > build/ci/$name.status
  else
    echo "=== $name: FAIL ($((SECONDS - start)) s)" >> build/ci/$name.log
    echo FAIL > build/ci/$name.status
  fi
  cat build/ci/$name.log
}

rm -f build/ci/*.status

# function and flow side by side: 6 threads for the function checks, 8 for the flow
# function: lock, design description, bench on RTL, coverage and mutants
(
  step function signoff run signoff/tss.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff/ci-function
) &
function_job=$!

# reference model, then the flow through placement with the floorplan, scan and constraint
# checks, then constraints and taps on the placed database
(
  step model-test make --no-print-directory model-test
  step flow make --no-print-directory flow-check THREADS=8
  if [[ $(cat build/ci/flow.status) == pass ]]; then
    step early signoff run signoff/tss.toml --early build/flow/results/asap7/tss/base/3_place.odb -j 8
  else
    echo "=== early: FAIL (no placed database)" > build/ci/early.log
    echo FAIL > build/ci/early.status
    cat build/ci/early.log
  fi
) &
flow_job=$!
wait $function_job $flow_job

passed=0
failed=0
failures=""
for name in function model-test flow early; do
  if [[ $(cat build/ci/$name.status 2>/dev/null) == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done
echo "ci:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
