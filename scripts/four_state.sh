#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "four_state: FAIL: $*"
  exit 1
}

# ARGUMENTS
# The RTL root holds rtl/ as listed in design.json. The fault run passes a patched copy.
rtl_root=${1:-.}
work=${2:-build/four_state/clean}
limit=${FOUR_STATE_TIMEOUT:-120}
mkdir -p "$work"
start=$SECONDS

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# SOURCES
rtl_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no readable file list"
[ -n "$rtl_files" ] || fail "design.json lists no RTL files"

prefix=""
[ "$rtl_root" = . ] || prefix="${rtl_root%/}/"
sources=()
for file in $rtl_files rtl/models/fakeram_256x64.sv; do
  [ -f "$prefix$file" ] || fail "missing $prefix$file"
  sources+=("$prefix$file")
done

for file in tests/four_state/ICGx1_ASAP7_75t_L.sv tests/four_state/uleq_four_state_tb.sv \
  tests/cases/short_subband/elements.hex tests/cases/short_subband/events.hex; do
  [ -f "$file" ] || fail "missing $file"
done

# COMPILE
# Concurrent assertions are skipped, since Icarus does not support them. Any implicit net fails the run:
# Icarus turns a wildcard-imported package name that first appears in a port connection into a new
# undriven net, and the simulation then silently disagrees with the RTL.
if ! iverilog -g2012 -gsupported-assertions -Wimplicit -s uleq_four_state_tb -o "$work/uleq_four_state.vvp" \
  "${sources[@]}" tests/four_state/ICGx1_ASAP7_75t_L.sv tests/four_state/uleq_four_state_tb.sv \
  > "$work/compile.log" 2>&1; then
  grep -E "error|sorry" "$work/compile.log" | head -20 || true
  fail "compile error, see $work/compile.log"
fi

# The sensitivity note on constant selects is harmless, since it only widens an always_comb trigger.
rejected=$(grep -E "implicit definition|sorry:" "$work/compile.log" \
  | grep -v "constant selects in always_\* processes are not fully supported" || true)
if [ -n "$rejected" ]; then
  echo "$rejected"
  fail "Icarus does not simulate the RTL constructs above as written"
fi

# SIMULATION
status=0
timeout "$limit" vvp -n "$work/uleq_four_state.vvp" > "$work/run.log" 2>&1 || status=$?

failures=$(grep -c " is [01xz]*$" "$work/run.log" || true)
grep " is [01xz]*$" "$work/run.log" | head -30 || true
if [ "$failures" -gt 30 ]; then
  echo "four_state: $failures unknown values in all, listed in $work/run.log"
fi
grep "^four_state: " "$work/run.log" | grep -v " is [01xz]*$" || true

[ "$status" -ne 124 ] || fail "time-out after $limit s"
summary=$(grep -E "^four_state: [0-9]+ checks, [0-9]+ unknown$" "$work/run.log" || true)
[ -n "$summary" ] || fail "no summary line, see $work/run.log"
[[ "$summary" == *" 0 unknown" ]] || fail "unknown control outputs"
[ "$status" -eq 0 ] || fail "simulation exit status $status, see $work/run.log"

echo "four_state: PASS in $((SECONDS - start)) s"
