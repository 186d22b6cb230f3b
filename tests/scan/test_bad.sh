#!/usr/bin/env bash
# Scan shift test against broken chains
set -uo pipefail

if [[ $# -ne 1 ]]; then
  echo "usage: tests/scan/test_bad.sh DATABASE.odb"
  exit 2
fi
database=$(realpath "$1")
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SCAN_BUILD:-$root/build/scan}
cases=$root/tests/cases/scan
passed=0
failed=0
mkdir -p "$build"

# Pass on the database's own netlist first
echo "test_bad: scan_shift on $database"
if SCAN_BUILD=$build "$root/tests/scan/run.sh" "$database" > "$build.good.log" 2>&1; then
  echo "test_bad: scan_shift passes on the database's netlist"
  passed=$((passed + 1))
else
  grep "^scan_shift" "$build.good.log" | tail -12
  echo "test_bad: FAIL, scan_shift does not pass on the database's netlist, so the broken copies prove nothing"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# Then fail on each broken copy, on the chain that was broken
for mode in tie skip; do
  case $mode in
    tie) chain=2 ;;
    skip) chain=6 ;;
  esac
  bad=$build.$mode
  mkdir -p "$bad"
  if ! python3 "$cases/break_chain.py" "$build/netlist.v" "$build/chains.txt" "$bad/broken.v" "$mode"; then
    echo "test_bad: FAIL, break_chain.py $mode did not run"
    failed=$((failed + 1))
    continue
  fi
  SCAN_BUILD=$bad "$root/tests/scan/run.sh" "$database" "$bad/broken.v" > "$bad.log" 2>&1
  status=$?
  failing=$(grep -c "^scan_shift: chain .*FAIL$" "$bad.log")
  if [[ $status -ne 0 && $failing -eq 1 ]] && grep -q "^scan_shift: FAIL$" "$bad.log" &&
      grep -q "^scan_shift: chain $chain .*FAIL$" "$bad.log"; then
    grep "^scan_shift: chain $chain " "$bad.log"
    echo "test_bad: $mode fails chain $chain alone, as it should"
    passed=$((passed + 1))
  else
    grep "^scan_shift" "$bad.log" | tail -12
    echo "test_bad: FAIL, scan_shift exited $status on the $mode copy and did not fail chain $chain alone"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
