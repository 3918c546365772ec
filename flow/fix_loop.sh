#!/bin/sh
# Usage: flow/fix_loop.sh LOG UNWIRE COMMAND...
# Runs the repair stage (flow/fix.tcl) again, at most four times in all, while it stops with status 3: its detailed
# route met a pin without an access point (DRT-1231), which the stage has named in UNWIRE, and the next run unwires
# that pin's net up front, from the routed database. Each run's log is kept as LOG.N; LOG is the last one.
set -u
log=$1
unwire=$2
shift 2
rm -f "$unwire" "$log".*
attempt=1
while :; do
  FIX_LOG="$log.$attempt" "$@" > "$log.$attempt" 2>&1
  status=$?
  cp "$log.$attempt" "$log"
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  if [ "$status" -ne 3 ] || [ "$attempt" -ge 4 ]; then
    tail -30 "$log"
    echo "fix_loop: run $attempt ended with status $status" >&2
    exit 1
  fi
  echo "fix_loop: run $attempt stopped on a pin without access point; starting again"
  attempt=$((attempt + 1))
done
