#!/bin/sh
# ==========================================================================
# check_log.sh : stage log against errors and unmatched constraints
# ==========================================================================

log=$1
if [ ! -s "$log" ]; then
    echo "check_log: $log is missing or empty"
    exit 1
fi

# Errors of either tool, timer warnings on names that match nothing or
# exceptions left empty, and constraint lines that synthesis could not run.
found=$(grep -E '^\[ERROR |^Error: |^ERROR: |\[WARNING STA-[0-9]+\] .*(not found|does nothing)|\[SDC-00[2-6]\] [^ ]*constraints/' "$log")
if [ -n "$found" ]; then
    echo "check_log: $log"
    echo "$found" | head -n 20
    exit 1
fi
