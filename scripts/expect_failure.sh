#!/usr/bin/env bash
# Run a check that must fail

set -u
pattern=$1
log=$2
shift 2

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
cat "$log"
if [ "$status" -eq 0 ]; then
  echo "BAD INPUT NOT CAUGHT: the check passed (log in $log)"
  exit 1
fi
if ! grep -q -E "$pattern" "$log"; then
  echo "BAD INPUT NOT CAUGHT: the check failed (exit $status) without '$pattern' (log in $log)"
  exit 1
fi
echo "bad input caught: exit $status with '$pattern'"
