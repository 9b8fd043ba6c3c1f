#!/bin/bash
# Builds the testbench with the RTL's assertions enabled and runs every bench run; any assertion fails it.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_ASSERTIONS_OUT:-build/bench_assertions}
rtl_dir=${BENCH_ASSERTIONS_RTL:-rtl}
mkdir -p "$out"

# FILE LIST AND RUNS
# design.json gives the RTL in dependency order and the bench's plusargs. The full-rate build repeats the
# runs of the cases listed here.
full_rate_cases="workload short_subband same_carrier_apply"
python3 - "$out" "$rtl_dir" "$full_rate_cases" <<'PYTHON'
import json, sys
out, rtl_dir, full_rate_cases = sys.argv[1], sys.argv[2], sys.argv[3].split()
design = json.load(open("design.json"))
files = [f.replace("rtl/", rtl_dir + "/", 1) for f in design["files"]] + design["bench"]["files"]
open(f"{out}/files.txt", "w").write("\n".join(files) + "\n")
runs = design["bench"]["plusargs"]
open(f"{out}/runs.txt", "w").write("\n".join(runs) + "\n")
full_rate = [run for run in runs if run.split()[0].removeprefix("+case=") in full_rate_cases]
if len(full_rate) != len(full_rate_cases):
    sys.exit("bench_assertions: a full-rate case has no run in design.json")
open(f"{out}/full_rate_runs.txt", "w").write("\n".join(full_rate) + "\n")
period = design["clocks"][0]["period_ns"]
open(f"{out}/period.txt", "w").write(f"{period}\n")
PYTHON
mapfile -t files < "$out/files.txt"
for file in "${files[@]}" rtl/models/fakeram_256x64.sv tests/four_state/ICGx1_ASAP7_75t_L.sv; do
  [ -f "$file" ] || { echo "bench_assertions: missing $file"; exit 1; }
done

# BUILDS
# The kit's clock gate and the SRAM macro take the project's behavioural models here. The block is
# delivered with the half-rate lane and the bench instantiates it with its defaults, so the full-rate
# build takes a copy of the top whose default is LANE_CYCLES = 1, and tells the bench to expect that
# rate in BUILD.
build() {
  local name=$1
  shift
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$out/$name" --top-module uleq_tb -o bench -j 8 "$@" \
    > "$out/$name.log" 2>&1 || { tail -20 "$out/$name.log"; echo "bench_assertions: $name build failed"; exit 1; }
}

build obj rtl/models/fakeram_256x64.sv tests/four_state/ICGx1_ASAP7_75t_L.sv "${files[@]}"

top=$rtl_dir/uleq.sv
sed 's/^\(  parameter int LANE_CYCLES = \)2$/\11/' "$top" > "$out/uleq_full_rate.sv"
[ "$(diff "$top" "$out/uleq_full_rate.sv" | grep -c '^>')" -eq 1 ] || \
  { echo "bench_assertions: $top has no default LANE_CYCLES = 2 to change"; exit 1; }
full_rate_files=()
for file in "${files[@]}"; do
  [ "$file" != "$top" ] || file=$out/uleq_full_rate.sv
  full_rate_files+=("$file")
done
build obj_full_rate -GLANE_CYCLES=1 rtl/models/fakeram_256x64.sv tests/four_state/ICGx1_ASAP7_75t_L.sv \
  "${full_rate_files[@]}"

# RUNS
period=$(cat "$out/period.txt")
failures=0
runs=0
run_all() {
  local bench=$1
  local list=$2
  local prefix=$3
  local label=$4
  local plusargs
  local name
  local log
  while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    runs=$((runs + 1))
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
    log="$out/run.$prefix$name.log"
    # shellcheck disable=SC2086
    timeout 300 "$bench" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
    if grep -q "Assertion failed\|%Error\|BENCH FAIL" "$log" || [ "$(grep -c '^BENCH PASS' "$log")" -ne 1 ]; then
      failures=$((failures + 1))
      echo "bench_assertions: $plusargs$label FAILED"
      grep -m 5 "Assertion failed\|%Error\|ERROR\|BENCH FAIL" "$log" || tail -3 "$log"
    else
      echo "bench_assertions: $plusargs$label passed"
    fi
  done < "$list"
}

run_all "$out/obj/bench" "$out/runs.txt" "" ""
run_all "$out/obj_full_rate/bench" "$out/full_rate_runs.txt" "full_rate." " at full rate"

[ "$runs" -gt 0 ] || { echo "bench_assertions: no runs"; exit 1; }
echo "bench_assertions: $((runs - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
