#!/bin/sh
# Runs a check on a faulty input: passes only if the check fails there, for the expected cause
#
# expect_fail.sh NAME CAUSE LOG COMMAND... passes when COMMAND exits non-zero, prints its own
# "FAIL NAME" line, and CAUSE (an extended regular expression) is found in its output.
set -u
name=$1
cause=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
line=$(grep "^FAIL $name" "$log" | tail -1)

if [ $status -ne 0 ] && [ -n "$line" ] && grep -Eq "$cause" "$log"; then
  echo "PASS $name-bad: exit $status, $line"
  exit 0
fi
echo "FAIL $name-bad: exit $status, ${line:-no FAIL line}, cause '$cause' expected, see $log"
exit 1
