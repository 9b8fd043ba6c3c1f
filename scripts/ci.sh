#!/bin/bash
# Runs every CI step, keeps going after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "ci: $name started"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s, last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
  fi
}

# Generated vectors must equal what their generator writes today.
vectors() {
  python3 model/gen_cases.py || return 1
  git diff --exit-code --stat -- tests/cases
}

# signoff exits 0 on PARTIAL and OPEN, 1 on FAIL and 2 on a configuration error.
function_checks() {
  signoff run signoff/uleq.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci/function
}

early_checks() {
  signoff run signoff/uleq.toml --early build/flow/5_place.odb --out build/signoff-ci/early
}

# STEPS
step lock signoff lock
step vectors vectors
step function function_checks
step four_state make four-state four-state-fault
step bench_assertions make bench-assertions bench-assertions-fault
step flow make place
step early early_checks
step floorplan make check-floorplan
step physical make check-scan check-scan-fault check-slices check-slices-fault check-vt check-vt-fault check-m7-routes check-m7-routes-fault
step scan_flush make scan-flush scan-flush-fault

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
