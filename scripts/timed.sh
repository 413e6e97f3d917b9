#!/bin/sh
# ============================================================================
# timed.sh : run a command and log its wall time
# ============================================================================

# Usage: timed.sh LOG NAME COMMAND...
# Appends "NAME SECONDS s, exit STATUS" to LOG and exits with the status.

log=$1
name=$2
shift 2

start=$(date +%s)
"$@"
status=$?
echo "$name $(( $(date +%s) - start )) s, exit $status" >> "$log"
exit $status
