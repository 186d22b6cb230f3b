#!/usr/bin/env bash
# Workload activity of a database's netlist
set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: flow/drop_activity.sh DATABASE.odb OUTPUT_DIR"
  exit 2
fi
database=$(realpath "$1")
build=$(realpath -m "$2")
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${FLOW_THREADS:-4}
limit=${DROP_TIMEOUT:-3600}
period=${DROP_PERIOD_NS:-9.708}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
export TMPDIR=/tmp
mkdir -p "$build"
rm -f "$build/workload.saif" "$build/counts.txt" "$build/window.txt"
start=$(date +%s)

fail() {
  echo "drop_activity: $1"
  echo "drop_activity: FAIL"
  exit 1
}

[[ -s $database ]] || fail "no database at $database"

# Write the netlist without the physical-only cells
echo "drop_activity: writing the netlist of $database"
netlist=$build/netlist.v
NETLIST_DB=$database NETLIST_OUT=$netlist timeout "$limit" openroad -no_init -no_splash -threads "$threads" -exit \
  "$root/tests/scan/netlist.tcl" > "$build/netlist.log" 2>&1 || { tail -20 "$build/netlist.log"; fail "cannot write the netlist"; }
[[ -s $netlist ]] || fail "no netlist at $netlist"

# Find cell inputs that the database leaves on no net
# Such a pin has no value in simulation, so the run stops here unless
# DROP_JOIN names a net for every one of them, as INSTANCE/PIN=NET.
cat > "$build/open_inputs.tcl" <<'TCL'
read_db $::env(DROP_DB)
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      puts "open [$inst getName]/[$mterm getName]"
    }
  }
}
TCL
DROP_DB=$database timeout "$limit" openroad -no_init -no_splash -threads "$threads" -exit "$build/open_inputs.tcl" \
  > "$build/open_inputs.log" 2>&1 || { tail -20 "$build/open_inputs.log"; fail "cannot look for open inputs"; }
mapfile -t open_pins < <(awk '$1 == "open" {gsub(/\\/, "", $2); print $2}' "$build/open_inputs.log")
read -r -a joins <<< "${DROP_JOIN:-}"
for pin in "${open_pins[@]}"; do
  echo "drop_activity: $pin is on no net in the database"
  joined=0
  for join in "${joins[@]}"; do
    [[ ${join%%=*} == "$pin" ]] && joined=1
  done
  [[ $joined -eq 1 ]] || fail "$pin is open, so the netlist cannot run the workload"
done
if [[ ${#joins[@]} -gt 0 ]]; then
  python3 "$root/flow/drop_saif.py" join "$netlist" "$build/joined.v" "${joins[@]}" || fail "cannot join ${joins[*]}"
  mv "$build/joined.v" "$netlist"
  printf '%s\n' "${joins[@]}" > "$build/joined.txt"
  echo "drop_activity: the simulated netlist differs from the database by ${#joins[@]} joined pins"
else
  rm -f "$build/joined.txt"
fi

# Make the pad models' pad pins inputs or outputs, since Verilator will not
# connect a top-level input to an inout port
awk '/^module /{cell = $2} /^[ \t]*inout pad;/{if (cell == "sg13g2_IOPadIn") sub(/inout/, "input");
  else if (cell ~ /^sg13g2_IOPadOut/) sub(/inout/, "output")} {print}' "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$build/io.v"
[[ $(grep -cE '^\s*(input|output) pad;' "$build/io.v") -ge 2 ]] || fail "cannot find the pad pins in the kit's pad models"

# Make cell models from the kit's Liberty, with the project's own clock gate model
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

# Count every net of the netlist over the bench's window
# Verilator 5.046 stops with an internal error in V3Localize when the chip
# bench is built with tracing, so a counter bound into the bench counts the
# toggles and high time of every net instead, and the counts become SAIF.
echo "drop_activity: binding the window counter to the netlist's nets"
python3 "$root/flow/drop_saif.py" monitor "$netlist" "$build/bind.sv" "$build/nets.txt" \
  || fail "cannot list the nets of $netlist"

# Build the chip bench around the netlist
echo "drop_activity: building the bench on $netlist"
timeout "$limit" verilator --binary --timing --timescale 1ns/1ps -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --output-split-cfuncs 1000 --top-module colfax_l2c_tb \
  -Mdir "$build/obj" -o colfax_l2c_tb "${models[@]}" "$netlist" "$root/tb/l2c_tb_pkg.sv" "$root/tb/colfax_l2c_tb.sv" \
  "$root/flow/drop_window.sv" "$build/bind.sv" > "$build/build.log" 2>&1 \
  || { grep -E "^%Error" "$build/build.log" | head -20 || tail -20 "$build/build.log"; fail "build failed"; }
echo "drop_activity: built in $(( $(date +%s) - start )) s"

# Run the workload and count its window
echo "drop_activity: running +test=workload"
run_start=$(date +%s)
status=0
(cd "$root" && timeout "$limit" "$build/obj/colfax_l2c_tb" +test=workload +period_ns="$period" \
  +drop_counts="$build/counts.txt") > "$build/sim.log" 2>&1 || status=$?
grep -E "^drop_window|FIGURE|BENCH" "$build/sim.log" || true
[[ $status -ne 124 ]] || fail "simulation stopped after the time limit of $limit s"
[[ $status -eq 0 ]] || fail "simulation exited $status"
echo "drop_activity: simulated in $(( $(date +%s) - run_start )) s"
[[ "$(grep -v '^- ' "$build/sim.log" | tail -n 1)" == "BENCH PASS" ]] || fail "the workload run does not pass on the netlist"

# Check the counted window against the bench's own figures
open_ns=$(awk '/^drop_window: open at/ {print $4}' "$build/sim.log")
close_ns=$(awk '/^drop_window: closed at/ {print $4}' "$build/sim.log")
start_ns=$(awk '/^FIGURE window_start_ns/ {print $3}' "$build/sim.log")
end_ns=$(awk '/^FIGURE window_end_ns/ {print $3}' "$build/sim.log")
[[ -n $open_ns && -n $close_ns && -n $start_ns && -n $end_ns ]] || fail "the run gives no window"
awk -v a="$open_ns" -v b="$start_ns" -v c="$close_ns" -v d="$end_ns" \
  'BEGIN {exit !((a - b) ^ 2 < 1 && (c - d) ^ 2 < 1 && c > a)}' \
  || fail "the counted window ($open_ns to $close_ns ns) is not the bench's ($start_ns to $end_ns ns)"

# Write the counts as SAIF under the bench's instance of the chip
python3 "$root/flow/drop_saif.py" saif "$netlist" "$build/nets.txt" "$build/counts.txt" "$build/workload.saif" \
  colfax_l2c_tb/dut || fail "cannot write the SAIF"
echo "$open_ns $close_ns" > "$build/window.txt"
echo "drop_activity: $(( $(date +%s) - start )) s in all"
echo "drop_activity: PASS"
