#!/usr/bin/env bash
# Chip testbench runs outside sign-off
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${BENCH_RTL:-$root/rtl}
build=${BENCH_BUILD:-$root/build/tb}
period=${BENCH_PERIOD_NS:-9.708}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
all_tests="basic collide resets errors retire+places pending mbist scrub flow workload directed pipeline random"
tests=${*:-$all_tests}
mkdir -p "$build"

# Collect packages first, then the rest of the RTL
sources=()
for file in "$rtl"/*_pkg.sv; do
  [ -e "$file" ] && sources+=("$file")
done
for file in "$rtl"/*.sv; do
  case "$file" in *_pkg.sv) ;; *) sources+=("$file") ;; esac
done
models=("$root"/tests/models/*.v)
[ -e "${models[0]}" ] || models=()
memories=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)

# Lint the bench on its own against an empty top of the same pins
echo "== lint of the bench"
stub=$build/colfax_l2c.sv
{
  echo "/* verilator lint_off UNDRIVEN */"
  echo "/* verilator lint_off UNUSEDSIGNAL */"
  sed -n '/^module colfax_l2c (/,/^);/p' "$root/rtl/colfax_l2c.sv"
  echo "endmodule"
} > "$stub"
verilator --lint-only -Wall --timing --timescale 1ns/1ps \
  --top-module colfax_l2c_tb "$root/tb/l2c_tb_pkg.sv" "$root/tb/colfax_l2c_tb.sv" "$stub"
echo "bench lints clean"

# Build unless BENCH_NO_BUILD is set. BENCH_VERILATOR_FLAGS adds options.
# The kit's pad models declare their pad pin inout, which Verilator takes as a
# drive onto the chip's input ports, so ASSIGNIN is lowered to a warning.
if [ -z "${BENCH_NO_BUILD:-}" ]; then
  echo "== verilator build of $rtl"
  # shellcheck disable=SC2086
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-ASSIGNIN -DFUNCTIONAL -j 0 --output-split-cfuncs 1000 ${BENCH_VERILATOR_FLAGS:-} \
    --top-module colfax_l2c_tb -Mdir "$build/obj" -o colfax_l2c_tb \
    "${memories[@]}" "$kit/sg13g2_io/verilog/sg13g2_io.v" "${models[@]}" "${sources[@]}" \
    "$root/tb/l2c_tb_pkg.sv" "$root/tb/colfax_l2c_tb.sv" > "$build/verilator.log" 2>&1 || {
    tail -40 "$build/verilator.log"
    echo "FAIL: build, see $build/verilator.log"
    exit 1
  }
  echo "built, $(grep -c '^%Warning' "$build/verilator.log" || true) warnings in $build/verilator.log"
fi

# Run each test from the project root, as sign-off does
cd "$root"
failed=0
total=0
printf '%-10s %-6s %8s\n' run result seconds > "$build/summary.txt"
for test in $tests; do
  echo "== +test=$test"
  start=$(date +%s.%N)
  "$build/obj/colfax_l2c_tb" +test="$test" +period_ns="$period" > "$build/$test.log" 2>&1 || true
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  grep -E "^\[|FIGURE|BENCH" "$build/$test.log" | tail -n 12
  # Verilator's own closing lines start with "- "
  if [ "$(grep -v '^- ' "$build/$test.log" | tail -n 1)" = "BENCH PASS" ]; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-10s %-6s %8.2f\n' "$test" "$result" "$seconds" | tee -a "$build/summary.txt"
done
printf '%-10s %-6s %8.2f\n' total "" "$total" | tee -a "$build/summary.txt"
if [ "$failed" -ne 0 ]; then
  echo "FAIL: $failed run(s) failed"
  exit 1
fi
echo "all runs passed"
