#!/usr/bin/env bash
# Checks run on every landing; each step counts, and any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Each step writes its own log, its status and its time; the log is shown when the step ends.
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
  echo $((SECONDS - start)) > build/ci/$name.time
  cat build/ci/$name.log
}

# stage times of CI's placement, from the Elapsed lines of the flow's logs
stage_times() {
  local log
  for log in build/flow/logs/asap7/tss/ci/[123]_*.log; do
    awk -v stage="$(basename "$log" .log)" '/^Elapsed time:/ {
      split($3, field, "[][]"); count = split(field[1], part, ":"); seconds = 0
      for (i = 1; i <= count; i++) seconds = seconds * 60 + part[i]
      printf "  %-24s %6.0f s\n", stage, seconds }' "$log"
  done
}

place() {
  make --no-print-directory flow-ci-place THREADS=8 || return 1
  stage_times
}

rm -f build/ci/*.status build/ci/*.time

# function and flow side by side: 6 threads for the function checks, 8 for the flow
# function: lock, design description, bench, coverage and mutants, then the SRAM clock enable proofs
(
  step function signoff run signoff/tss.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff/ci-function
  step formal make --no-print-directory formal
) &
function_job=$!

# reference model, then CI's placement through global placement; on that database the
# floorplan, scan, constraint and spare checks (one thread) beside the early sign-off (seven)
(
  step model-test make --no-print-directory model-test
  step place place
  if [[ $(cat build/ci/place.status) == pass ]]; then
    step flow make --no-print-directory flow-check THREADS=1 &
    step early signoff run signoff/tss.toml --early build/flow/results/asap7/tss/ci/3_3_place_gp.odb -j 7 \
      --out build/signoff/ci-early
    wait
  else
    for name in flow early; do
      echo "=== $name: FAIL (no placed database)" > build/ci/$name.log
      echo FAIL > build/ci/$name.status
      cat build/ci/$name.log
    done
  fi
) &
flow_job=$!
wait $function_job $flow_job

passed=0
failed=0
failures=""
echo "step times:"
for name in function formal model-test place flow early; do
  printf "  %-12s %6s s  %s\n" $name "$(cat build/ci/$name.time 2>/dev/null || echo -)" \
    "$(cat build/ci/$name.status 2>/dev/null || echo FAIL)"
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
