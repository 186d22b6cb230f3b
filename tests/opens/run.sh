#!/usr/bin/env bash
# Open-net check on a drawn case: one joined net, one split net

set -u
cases=tests/cases/opens
log=$(mktemp)
echo "check_opens test: two nets, one of them split"
python3 flow/check_opens.py "$cases/two_nets.spef" > "$log" 2>&1
status=$?
cat "$log"
if [[ $status -ne 0 ]] && grep -q "^check_opens: split has its 3 pins in 2 separate parts$" "$log" &&
    ! grep -q "joined has" "$log" && grep -q "^check_opens: FAIL, 1 nets open$" "$log"; then
  echo "check_opens test: the split net fails and the joined one passes, as they should"
  rm -f "$log"
  exit 0
fi
echo "check_opens test: FAIL, the check did not single out the split net (exit $status)"
rm -f "$log"
exit 1
