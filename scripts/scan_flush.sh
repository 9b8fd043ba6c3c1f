#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan_flush: FAIL: $*"
  exit 1
}

# ARGUMENTS
# The netlist is copied first, so that a flow run that rewrites it cannot change it under the check.
# SCAN_FLUSH_FULL=1 simulates every cell of the netlist in Verilator instead of the shift cone in Icarus.
netlist=${1:-build/flow/5_place.v}
work=${2:-build/checks/scan_flush}
limit=${SCAN_FLUSH_TIMEOUT:-900}
full=${SCAN_FLUSH_FULL:-0}
jobs=${SCAN_FLUSH_JOBS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
start=$SECONDS

tools=(openroad yosys tclsh timeout)
if [ "$full" = 1 ]; then
  tools+=(verilator)
else
  tools+=(iverilog vvp)
fi
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$netlist" tests/scan_flush/uleq_scan_flush_tb.sv tests/four_state/ICGx1_ASAP7_75t_L.sv \
  rtl/models/fakeram_256x64.sv scripts/scan_flush_netlist.tcl scripts/scan_chains.tcl; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"
cp "$netlist" "$work/netlist.v"

# CHAINS AND SHIFT CONE
# The trace exits with 2 when a chain cannot be followed. The simulation still runs then and reports
# the latency that it measures on that chain.
trace_status=0
SCAN_FLUSH_NETLIST="$work/netlist.v" SCAN_FLUSH_WORK="$work" SCAN_FLUSH_FULL="$full" \
  timeout "$limit" openroad -threads 1 -no_init -exit scripts/scan_flush_netlist.tcl > "$work/trace.log" 2>&1 \
  || trace_status=$?
grep -E "^(scan chain|shift cone)" "$work/trace.log" || true
[ "$trace_status" -ne 124 ] || fail "netlist trace timed out after $limit s"
[ "$trace_status" -eq 0 ] || [ "$trace_status" -eq 2 ] || fail "netlist trace stopped (status $trace_status), see $work/trace.log"
[ "$(wc -l < "$work/chains.txt")" -eq 16 ] || fail "the trace wrote no line for every chain"
simulated="$work/shift.v"
[ "$full" = 1 ] && simulated="$work/netlist.v"
[ -s "$simulated" ] || fail "no netlist to simulate"

# CELL MODELS
# Behavioural models of the standard cells come from their Liberty functions. Liberty gives the clock
# gates no function, so each size gets the project's latch model under its own name, and cells without
# pins (taps) get empty modules.
libraries=$(tclsh <<'EOF'
source flow/settings.tcl
source flow/libraries.tcl
foreach vt {L SL R} {
  foreach file [cell_libraries SS $vt] {
    puts $file
  }
}
EOF
) || fail "cannot list the cell libraries"
script=""
for library in $libraries; do
  [ -f "$library" ] || fail "missing $library"
  script+="read_liberty -ignore_miss_func $library; "
done
timeout "$limit" yosys -q -l "$work/models.log" -p "$script proc; opt_clean -purge; write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "Yosys could not write the cell models, see $work/models.log"

: > "$work/gates.sv"
for master in $(grep -oE '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$simulated" | sort -u); do
  sed "s/\bICGx1_ASAP7_75t_L\b/$master/" tests/four_state/ICGx1_ASAP7_75t_L.sv >> "$work/gates.sv"
done
: > "$work/physical.v"
for master in $(grep -oE '^ *[A-Za-z0-9_]+ [^ ]+ \(\);' "$simulated" | awk '{print $1}' | sort -u); do
  grep -q "^module $master(" "$work/cells.v" || printf 'module %s;\nendmodule\n' "$master" >> "$work/physical.v"
done
sources=("$work/cells.v" "$work/gates.sv" "$work/physical.v" rtl/models/fakeram_256x64.sv "$simulated"
  tests/scan_flush/uleq_scan_flush_tb.sv)

# COMPILE AND SHIFT
status=0
if [ "$full" = 1 ]; then
  timeout "$limit" verilator --binary --timing -j "$jobs" --top-module uleq_scan_flush_tb -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Mdir "$work/obj" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${sources[@]}" > "$work/compile.log" 2>&1 || fail "Verilator build failed, see $work/compile.log"
  timeout "$limit" "$work/obj/Vuleq_scan_flush_tb" +chains="$work/chains.txt" > "$work/run.log" 2>&1 || status=$?
else
  timeout "$limit" iverilog -g2012 -s uleq_scan_flush_tb -o "$work/flush.vvp" "${sources[@]}" > "$work/compile.log" 2>&1 \
    || { grep -iE "error|unknown" "$work/compile.log" | head -10; fail "Icarus compile failed, see $work/compile.log"; }
  timeout "$limit" vvp -n "$work/flush.vvp" +chains="$work/chains.txt" > "$work/run.log" 2>&1 || status=$?
fi

# VERDICT
grep "^scan_flush: " "$work/run.log" || true
[ "$status" -ne 124 ] || fail "simulation timed out after $limit s"
summary=$(grep -E "^scan_flush: 16 chains, [0-9]+ flops, [0-9]+ cycles shifted at 200 MHz, [0-9]+ failing$" "$work/run.log" || true)
[ -n "$summary" ] || fail "no summary line, see $work/run.log"
passing=$(grep -cE "^scan_flush: chain +[0-9]+ .*, PASS$" "$work/run.log" || true)
[[ "$summary" == *" 0 failing" ]] || fail "chains do not shift, see above"
[ "$passing" -eq 16 ] || fail "$passing of 16 chains pass"
[ "$status" -eq 0 ] || fail "simulation exit status $status, see $work/run.log"
[ "$trace_status" -eq 0 ] || fail "the netlist trace could not follow every chain"
echo "scan_flush: PASS, $netlist, in $((SECONDS - start)) s"
