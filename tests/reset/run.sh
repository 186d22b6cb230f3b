#!/usr/bin/env bash
# Reset X test of a netlist or database
set -euo pipefail

if [[ $# -ne 1 ]]; then
  echo "usage: tests/reset/run.sh NETLIST.v|DATABASE.odb"
  exit 2
fi
input=$(realpath "$1")
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RESET_BUILD:-$root/build/reset}
threads=${RESET_THREADS:-4}
limit=${RESET_TIMEOUT:-5400}
run_cycles=${RESET_CYCLES:-1500}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
export TMPDIR=/tmp
mkdir -p "$build"
start=$(date +%s)

fail() {
  echo "reset_x: $1"
  echo "reset_x: FAIL"
  exit 1
}

# Write the netlist when given a database
if [[ $input == *.odb ]]; then
  netlist=$build/$(basename "$input" .odb).v
  echo "reset_x: writing the netlist of $input"
  NETLIST_DB=$input NETLIST_OUT=$netlist timeout "$limit" openroad -no_init -no_splash -threads "$threads" -exit \
    "$root/tests/scan/netlist.tcl" > "$build/netlist.log" 2>&1 || { tail -20 "$build/netlist.log"; fail "cannot write the netlist"; }
else
  netlist=$input
fi
[[ -s $netlist ]] || fail "no netlist at $netlist"

# Give every flop and latch output 10 ps, so that a flop behind a deeper clock
# tree still samples the value from before the edge. The kit's models have zero
# delays, and Icarus ignores their specify blocks.
sed 's/^\(\s*\)buf (Q/\1buf #0.01 (Q/' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/stdcell_delayed.v"
delayed=$(grep -c 'buf #0.01 (Q' "$build/stdcell_delayed.v" || true)
[[ $delayed -gt 0 ]] || fail "no flop output found to delay in the kit's cell models"
echo "reset_x: $delayed flop and latch outputs delayed by 10 ps"

# Build with the kit's cell, pad and SRAM models
models=(
  "$build/stdcell_delayed.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
echo "reset_x: building $netlist"
timeout "$limit" iverilog -g2012 -DFUNCTIONAL -s reset_tb -o "$build/reset_tb.vvp" "$root/tests/reset/reset_tb.sv" "$netlist" \
  "${models[@]}" > "$build/build.log" 2>&1 || { grep -v "sorry: ifnone" "$build/build.log" | tail -20; fail "build failed"; }
echo "reset_x: built in $(( $(date +%s) - start )) s"

# Simulate
status=0
timeout "$limit" vvp -n "$build/reset_tb.vvp" +run_cycles="$run_cycles" | tee "$build/sim.log" || status=$?
[[ $status -ne 124 ]] || fail "simulation stopped after the time limit of $limit s"
[[ $status -eq 0 ]] || fail "simulator exited $status"
echo "reset_x: $(( $(date +%s) - start )) s in all"

# Judge by the bench's verdict line
verdict=$(grep -E '^reset_x: (PASS|FAIL)$' "$build/sim.log" | tail -1 || true)
[[ -n $verdict ]] || fail "no verdict from the bench"
[[ $verdict == "reset_x: PASS" ]]
