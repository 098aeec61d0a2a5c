#!/bin/sh
# scripts/expect_fault.sh CASE LOG COMMAND..
# Passes when COMMAND exits 1 and its output holds the case's expect= line.
case_file=$1
log=$2
shift 2
expected=$(sed -n 's/^expect=//p' "$case_file")
status=0
"$@" > "$log" 2>&1 || status=$?
cat "$log"
if [ "$status" -ne 1 ]; then
  echo "$case_file: exit status $status, not 1"
  exit 1
fi
if [ -z "$expected" ] || ! grep -qF -- "$expected" "$log"; then
  echo "$case_file: no line with '$expected'"
  exit 1
fi
echo "$case_file: rejected as expected"
