#!/usr/bin/env bash
# Scan shift test of a database's netlist
set -euo pipefail

if [[ $# -lt 1 || $# -gt 2 ]]; then
  echo "usage: tests/scan/run.sh DATABASE.odb [NETLIST.v]"
  exit 2
fi
database=$(realpath "$1")
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SCAN_BUILD:-$root/build/scan}
threads=${SCAN_THREADS:-4}
limit=${SCAN_TIMEOUT:-3600}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
export TMPDIR=/tmp
mkdir -p "$build"
start=$(date +%s)

fail() {
  echo "scan_shift: $1"
  echo "scan_shift: FAIL"
  exit 1
}

[[ -s $database ]] || fail "no database at $database"

# Read the chain order from the database
echo "scan_shift: reading the chains of $database"
timeout "$limit" openroad -python -no_splash -threads "$threads" -exit "$root/tests/scan/chains.py" "$database" \
  "$build/chains.txt" > "$build/chains.log" 2>&1 || { grep "^scan_shift" "$build/chains.log" || tail -20 "$build/chains.log"; fail "cannot follow the chains"; }
grep "^scan_shift" "$build/chains.log"
[[ $(grep -c "^chain " "$build/chains.txt") -eq 8 ]] || fail "the database does not give eight chains"

# Write the netlist, unless one is given
if [[ $# -eq 2 ]]; then
  netlist=$(realpath "$2")
else
  netlist=$build/netlist.v
  echo "scan_shift: writing the netlist"
  NETLIST_DB=$database NETLIST_OUT=$netlist timeout "$limit" openroad -no_init -no_splash -threads "$threads" -exit \
    "$root/tests/scan/netlist.tcl" > "$build/netlist.log" 2>&1 || { tail -20 "$build/netlist.log"; fail "cannot write the netlist"; }
fi
[[ -s $netlist ]] || fail "no netlist at $netlist"

# Make the pad models' pad pins inputs or outputs, since Verilator will not
# connect a top-level input to an inout port
awk '/^module /{cell = $2} /^[ \t]*inout pad;/{if (cell == "sg13g2_IOPadIn") sub(/inout/, "input");
  else if (cell ~ /^sg13g2_IOPadOut/) sub(/inout/, "output")} {print}' "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$build/io.v"
[[ $(grep -cE '^\s*(input|output) pad;' "$build/io.v") -ge 2 ]] || fail "cannot find the pad pins in the kit's pad models"

# Make cell models from the kit's Liberty. The clock gate has no function
# there, so the project's own model of it is used instead.
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
  > "$build/cells.log" 2>&1 || { tail -20 "$build/cells.log"; fail "cannot read $liberty"; }
models=(
  "$build/cells.v"
  "$root/tests/models/sg13g2_slgcp_1.v"
  "$build/io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# Build the bench around the netlist
echo "scan_shift: building $netlist"
timeout "$limit" verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module scan_tb -Mdir "$build/obj" -o scan_tb \
  "$root/tests/scan/scan_tb.sv" "$netlist" "${models[@]}" > "$build/build.log" 2>&1 \
  || { grep -E "^%Error" "$build/build.log" | head -20 || tail -20 "$build/build.log"; fail "build failed"; }
echo "scan_shift: built in $(( $(date +%s) - start )) s"

# Shift a pattern through every chain
arguments=()
while read -r kind index domain length; do
  [[ $kind == chain ]] || continue
  arguments+=("+length$index=$length" "+domain$index=$domain")
done < "$build/chains.txt"
status=0
timeout "$limit" "$build/obj/scan_tb" +verilator+rand+reset+2 +verilator+seed+7 "${arguments[@]}" \
  | tee "$build/sim.log" || status=$?
[[ $status -ne 124 ]] || fail "simulation stopped after the time limit of $limit s"
[[ $status -eq 0 ]] || fail "simulation exited $status"
echo "scan_shift: $(( $(date +%s) - start )) s in all"

# Judge by the bench's verdict line
verdict=$(grep -E '^scan_shift: (PASS|FAIL)$' "$build/sim.log" | tail -1 || true)
[[ -n $verdict ]] || fail "no verdict from the bench"
[[ $verdict == "scan_shift: PASS" ]]
