#!/usr/bin/env bash
# Core-level bench of the cache pipeline
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${LANES:-1}
build=${CORE_BUILD:-$root/build/core/lanes$lanes}
bench=${CORE_BENCH:-$root/tests/core/core_tb.sv}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$build"

# Package with the scrub lanes asked for
package=$root/rtl/l2c_pkg.sv
if ! grep -q "SCRUB_LANES = $lanes;" "$package"; then
  sed "s/localparam int SCRUB_LANES = [0-9]*;/localparam int SCRUB_LANES = $lanes;/" "$package" > "$build/l2c_pkg.sv"
  package=$build/l2c_pkg.sv
fi
grep -q "SCRUB_LANES = $lanes;" "$package" || { echo "FAIL: cannot set SCRUB_LANES = $lanes"; exit 1; }

rtl=(
  "$package" rtl/cache_pkg.sv rtl/tmr_flop.sv rtl/voter.sv rtl/tmr_reg.sv rtl/bch_encode.sv rtl/bch_decode.sv
  rtl/clock_gate.sv rtl/sram_data.sv rtl/sram_tag.sv rtl/data_path.sv rtl/tag_path.sv
  rtl/scoreboard.sv rtl/pending_miss.sv rtl/request.sv rtl/lookup_control.sv rtl/lookup_result.sv rtl/write_slots.sv
  rtl/response.sv rtl/error_manager.sv rtl/scrubber.sv rtl/init_clear.sv rtl/mode_control.sv rtl/mbist.sv
  rtl/arbiter.sv rtl/cache_pipeline.sv
)
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
cd "$root"

# Lint the RTL, reading the kit models without linting them. The models carry a timescale and the
# RTL does not, and FUNCTIONAL selects the SRAM models' behaviour without timing checks.
echo "== verilator lint, L = $lanes"
cat > "$build/kit.vlt" <<VLT
\`verilator_config
lint_off -file "$kit/*"
lint_off -rule SPECIFYIGN -file "$kit/*"
VLT
if ! verilator --lint-only -Wall -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module cache_pipeline \
    "$build/kit.vlt" "${rtl[@]}" "${models[@]}" > "$build/lint.log" 2>&1; then
  grep -E "^%(Warning|Error)" "$build/lint.log" | grep -v SPECIFYIGN || true
  echo "FAIL: lint"
  exit 1
fi
echo "lint clean"

# Build the bench
echo "== verilator build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module core_tb \
  -Mdir "$build/obj" -o core_tb "$build/kit.vlt" "${rtl[@]}" "${models[@]}" "$bench" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "FAIL: build"; exit 1; }

# Run it, failing on any BENCH FAIL line or a last verdict other than BENCH PASS
echo "== simulation"
"$build/obj/core_tb" | tee "$build/sim.log"
verdict=$(grep "^BENCH" "$build/sim.log" | tail -1 || true)
if [[ "$verdict" != "BENCH PASS" ]] || grep -q "^BENCH FAIL" "$build/sim.log"; then
  echo "FAIL: core bench, L = $lanes"
  exit 1
fi
echo "PASS: core bench, L = $lanes"
