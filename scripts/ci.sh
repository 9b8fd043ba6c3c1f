#!/bin/bash
# Runs every CI step, keeps going after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Steps may run in the background, so each one leaves its result in a file of its own, and the
# summary counts a listed step without a result as failed.
steps=(lock vectors function four_state bench_assertions flow early floorplan physical scan_flush)
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$out/$name.result"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo "failed $((SECONDS - start))" > "$out/$name.result"
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Generated vectors must equal what their generator writes today.
vectors() {
  python3 model/gen_cases.py || return 1
  git diff --exit-code --stat -- tests/cases
}

# signoff exits 0 on PARTIAL and OPEN, 1 on FAIL and 2 on a configuration error. The function checks
# get six cores and the early run four, so that with the flow's eight threads or the other checks of
# the placed database beside them CI stays within the fifteen.
function_checks() {
  signoff run signoff/uleq.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff-ci/function
}

early_checks() {
  signoff run signoff/uleq.toml --early build/flow/5_place.odb -j 4 --out build/signoff-ci/early
}

rtl_checks() {
  step lock signoff lock
  step vectors vectors
  step function function_checks
  step four_state make four-state four-state-fault
  step bench_assertions make bench-assertions bench-assertions-fault
}

# STEPS
# The RTL checks run beside the flow, with the vectors ahead of the benches that read them, and the
# checks of the placed database run beside each other. Every step writes its own folder, and only the
# flow and the floorplan check run make on the flow's stamps, never at the same time.
start=$SECONDS
rtl_checks &

step flow make place

step early early_checks &
step floorplan make check-floorplan &
step physical make check-scan check-scan-fault check-slices check-slices-fault check-vt check-vt-fault \
  check-m7-routes check-m7-routes-fault &
step scan_flush make scan-flush scan-flush-fault &
wait

# SUMMARY
passed=0
failed=0
failures=()
while read -r name; do
  result=$(cat "$out/$name.result" 2> /dev/null || echo "missing")
  if [ "${result%% *}" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name failed, last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
  fi
done < <(printf '%s\n' "${steps[@]}")

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: ended in $((SECONDS - start)) s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
