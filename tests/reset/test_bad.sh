#!/usr/bin/env bash
# Reset X test against a cut reset
set -uo pipefail

if [[ $# -ne 1 ]]; then
  echo "usage: tests/reset/test_bad.sh NETLIST.v|DATABASE.odb"
  exit 2
fi
input=$(realpath "$1")
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RESET_BUILD:-$root/build/reset}
passed=0
failed=0
mkdir -p "$build"

# Pass on the netlist itself first
echo "test_bad: reset_x on $input"
if RESET_BUILD=$build "$root/tests/reset/run.sh" "$input" > "$build.good.log" 2>&1; then
  echo "test_bad: reset_x passes on the netlist"
  passed=$((passed + 1))
else
  grep "^reset_x" "$build.good.log" | tail -12
  echo "test_bad: FAIL, reset_x does not pass on the netlist, so the cut copy proves nothing"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi
netlist=$input
[[ $input != *.odb ]] || netlist=$build/$(basename "$input" .odb).v

# Then fail with rx_ready unknown once the write pointer's bit 0 has no reset
bad=$build.cut
mkdir -p "$bad"
if ! python3 "$root/tests/cases/reset/cut_reset.py" "$netlist" "$bad/cut.v"; then
  echo "test_bad: FAIL, cut_reset.py did not run"
  failed=$((failed + 1))
else
  RESET_BUILD=$bad "$root/tests/reset/run.sh" "$bad/cut.v" > "$bad.log" 2>&1
  status=$?
  if [[ $status -ne 0 ]] && grep -q "^reset_x: FAIL$" "$bad.log" && grep -q "^reset_x: rx_ready .*FAIL$" "$bad.log"; then
    grep "^reset_x: rx_ready " "$bad.log"
    echo "test_bad: the cut reset fails reset_x on rx_ready, as it should"
    passed=$((passed + 1))
  else
    grep "^reset_x" "$bad.log" | tail -12
    echo "test_bad: FAIL, reset_x exited $status on the cut copy without failing rx_ready"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
