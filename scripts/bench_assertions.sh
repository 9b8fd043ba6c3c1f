#!/bin/bash
# Builds the testbench with the RTL's assertions enabled and runs every bench run; any assertion fails it.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_ASSERTIONS_OUT:-build/bench_assertions}
rtl_dir=${BENCH_ASSERTIONS_RTL:-rtl}
mkdir -p "$out"

# FILE LIST AND RUNS
# design.json gives the RTL in dependency order and the bench's plusargs.
python3 - "$out" "$rtl_dir" <<'EOF'
import json, sys
out, rtl_dir = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
files = [f.replace("rtl/", rtl_dir + "/", 1) for f in design["files"]] + design["bench"]["files"]
open(f"{out}/files.txt", "w").write("\n".join(files) + "\n")
open(f"{out}/runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
period = design["clocks"][0]["period_ns"]
open(f"{out}/period.txt", "w").write(f"{period}\n")
EOF
mapfile -t files < "$out/files.txt"
for file in "${files[@]}" rtl/models/fakeram_256x64.sv tests/four_state/ICGx1_ASAP7_75t_L.sv; do
  [ -f "$file" ] || { echo "bench_assertions: missing $file"; exit 1; }
done

# BUILD
# The kit's clock gate and the SRAM macro take the project's behavioural models here.
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/obj" --top-module uleq_tb -o bench -j 8 \
  rtl/models/fakeram_256x64.sv tests/four_state/ICGx1_ASAP7_75t_L.sv "${files[@]}" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "bench_assertions: build failed"; exit 1; }

# RUNS
period=$(cat "$out/period.txt")
failures=0
runs=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  runs=$((runs + 1))
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
  if grep -q "Assertion failed\|%Error\|BENCH FAIL" "$log" || [ "$(grep -c '^BENCH PASS' "$log")" -ne 1 ]; then
    failures=$((failures + 1))
    echo "bench_assertions: $plusargs FAILED"
    grep -m 5 "Assertion failed\|%Error\|BENCH FAIL" "$log" || tail -3 "$log"
  else
    echo "bench_assertions: $plusargs passed"
  fi
done < "$out/runs.txt"

[ "$runs" -gt 0 ] || { echo "bench_assertions: no runs"; exit 1; }
echo "bench_assertions: $((runs - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
