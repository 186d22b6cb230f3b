#!/usr/bin/env bash
# Run one flow stage with its log and time

set -o pipefail
out=$1
name=$2
shift 2
mkdir -p "$out/logs"
log="$out/logs/$name.log"
export FLOW_STAGE_LOG="$log"

echo "flow: $name started"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "$name $seconds" >> "$out/logs/times.txt"

# Show the end of the log when the stage fails
if [ $status -ne 0 ]; then
  tail -n 30 "$log"
  echo "flow: $name FAILED after ${seconds} s (exit $status), log $log"
  exit $status
fi
echo "flow: $name done in ${seconds} s"
