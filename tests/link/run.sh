#!/usr/bin/env bash
# Link, SPI, register and core tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${LINK_RTL:-$root/rtl}
build=${LINK_BUILD:-$root/build/link}
tests=$root/tests/link
mkdir -p "$build"

common=("$rtl/l2c_pkg.sv" "$rtl/voter.sv" "$rtl/tmr_flop.sv" "$rtl/tmr_reg.sv" "$rtl/tmr_launch.sv"
        "$rtl/sync_chain.sv" "$rtl/sync_tmr.sv" "$rtl/gray_to_binary.sv" "$rtl/gray_counter.sv")
library=(-v "$tests/cell_models.sv")
failed=()
declare -A built

# Lint one unit with its own files
lint() {
  local top=$1
  shift
  echo "== lint $top"
  if ! verilator --lint-only --quiet -Wall --timescale 1ns/1ps --top-module "$top" "$tests/lint.vlt" \
         "${common[@]}" "$@" "${library[@]}"; then
    failed+=("lint $top")
  fi
}

# Build and run one bench
bench() {
  local top=$1
  shift
  local files=()
  local args=()
  for item in "$@"; do
    if [[ $item == +* ]]; then
      args+=("$item")
    else
      files+=("$item")
    fi
  done
  local name=$top
  if (( ${#args[@]} )); then
    name=$top$(printf '_%s' "${args[@]}" | tr -c 'a-z0-9_\n' '_')
  fi
  echo "== bench $name"
  if [[ -z ${built[$top]:-} ]]; then
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module "$top" \
           -Mdir "$build/obj_$top" -o "$top" "$tests/lint.vlt" "${common[@]}" "${files[@]}" "${library[@]}" \
           > "$build/$top.build.log" 2>&1; then
      echo "FAIL: $top does not build, see $build/$top.build.log"
      failed+=("$name")
      return
    fi
    built[$top]=1
  fi
  if ! "$build/obj_$top/$top" +verilator+quiet "${args[@]}" | tee "$build/$name.log"; then
    failed+=("$name")
    return
  fi
  if ! grep -q "^PASS" "$build/$name.log" || grep -q "^FAIL" "$build/$name.log"; then
    failed+=("$name")
  fi
}

fifo=("$rtl/clock_gate.sv" "$rtl/async_fifo.sv")
lint async_fifo "${fifo[@]}"
bench async_fifo_tb "${fifo[@]}" "$tests/async_fifo_tb.sv"
bench async_fifo_tb "${fifo[@]}" "$tests/async_fifo_tb.sv" +write_half_ns=4.854 +read_half_ns=10.0

lint link_rx "$rtl/link_rx.sv"
bench link_rx_tb "$rtl/link_rx.sv" "$tests/link_rx_tb.sv"

tx=("$rtl/clock_gate.sv" "$rtl/ddr_out.sv" "$rtl/scan_mux.sv" "$rtl/link_tx.sv")
lint link_tx "${tx[@]}"
bench link_tx_tb "${tx[@]}" "$tests/link_tx_tb.sv"

lint spi_port "$rtl/spi_port.sv"
bench spi_port_tb "$rtl/spi_port.sv" "$tests/spi_port_tb.sv"

registers=("$rtl/event_counter.sv" "$rtl/registers.sv")
lint registers "${registers[@]}"
bench registers_tb "${registers[@]}" "$tests/registers_tb.sv"

own=("$rtl/reset_sync.sv" "$rtl/soft_reset.sv" "$rtl/count_sync.sv" "$rtl/clock_gate.sv" "$rtl/async_fifo.sv"
     "$rtl/ddr_out.sv" "$rtl/scan_mux.sv" "$rtl/link_rx.sv" "$rtl/link_tx.sv" "$rtl/rx_flush.sv"
     "$rtl/spi_port.sv" "$rtl/event_counter.sv" "$rtl/registers.sv" "$rtl/l2c_core.sv")
bench l2c_core_tb "${own[@]}" "$tests/cache_stand_in.sv" "$tests/l2c_core_tb.sv"

# Lint the core with the cache, judging only the link side's files
cache=${LINK_CACHE:-$rtl/cache_pipeline.sv}
core=()
for file in "$rtl"/*_pkg.sv "$rtl"/*.sv; do
  case $(basename "$file") in
    colfax_l2c.sv | pad_*.sv | cache_pipeline.sv) ;;
    *) [[ " ${core[*]} " == *" $file "* ]] || core+=("$file") ;;
  esac
done
core+=("$cache")
link_files='l2c_core|link_rx|link_tx|async_fifo|rx_flush|ddr_out|scan_mux|sync_chain|sync_tmr|reset_sync|soft_reset'
link_files+='|tmr_launch|gray_to_binary|gray_counter|count_sync|spi_port|registers|event_counter'
echo "== lint l2c_core"
if [[ ! -f $cache ]]; then
  echo "FAIL: $cache is missing; set LINK_CACHE to a stand-in with its ports"
  failed+=("lint l2c_core")
else
  sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  verilator --lint-only --quiet -Wall -Wno-fatal --timescale 1ns/1ps --top-module l2c_core "$tests/lint.vlt" \
    "${core[@]}" "${library[@]}" -y "$sram" -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/l2c_core.lint.log" 2>&1 || true
  if grep -E "^%Error" "$build/l2c_core.lint.log" \
     || grep -E "^%Warning-[A-Z]+: [^ ]*/($link_files)\.sv:" "$build/l2c_core.lint.log"; then
    failed+=("lint l2c_core")
  fi
fi

# Synthesize the core without the cache, and count its cells
echo "== synthesis of l2c_core without u_cache"
if LINK_RTL=$rtl LINK_BUILD=$build LINK_CACHE=$cache \
   yosys -q -l "$build/l2c_core.yosys.log" -c "$tests/synth_core.tcl" > /dev/null 2>&1; then
  cells=$(awk '/objects/ {print $1}' "$build/l2c_core.cells.txt")
  latches=$(awk '/objects/ {print $1}' "$build/l2c_core.latches.txt")
  echo "l2c_core without u_cache: $cells cells, $latches latches"
  if [[ -z $cells ]] || (( latches != 0 )); then
    failed+=("synthesis")
  fi
else
  echo "FAIL: synthesis, see $build/l2c_core.yosys.log"
  failed+=("synthesis")
fi

echo
if (( ${#failed[@]} )); then
  echo "FAIL: ${failed[*]}"
  exit 1
fi
echo "PASS: link unit tests"
