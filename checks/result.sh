#!/bin/sh
# Runs one own check and ends on its result line. Usage: result.sh NAME LOG SHOW PASSED COMMAND...
# The command's output goes to LOG, and the lines that match SHOW are printed. The check passes only if the command
# exits 0 within CHECK_TIMEOUT seconds and its output holds a line that matches PASSED, so a crash, a time-out or a
# report cut short fails.
set -u
name=$1
log=$2
show=$3
passed=$4
shift 4
mkdir -p "$(dirname "$log")"
timeout "${CHECK_TIMEOUT:-7200}" "$@" > "$log" 2>&1
status=$?
grep -E "$show" "$log"
if [ $status -eq 0 ] && grep -qE "$passed" "$log"; then
    echo "result: $name PASS"
    exit 0
fi
if [ $status -eq 124 ]; then
    echo "$name: timed out after ${CHECK_TIMEOUT:-7200} s (log $log)"
elif [ $status -ne 0 ]; then
    echo "$name: exited with $status (log $log)"
else
    echo "$name: exited with 0 but without its pass line (log $log)"
fi
echo "result: $name FAIL"
exit 1
