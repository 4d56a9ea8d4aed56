#!/usr/bin/env bash
# Fails when a stage's log shows a constraint that matched nothing: an SDC
# name that the timer could not find, or an exception left with nothing to
# act on. Unconstrained endpoints, illegal macros and unconnected supplies
# stop the stage scripts themselves.
set -euo pipefail

status=0
for log in "$@"; do
    if [[ ! -s "$log" ]]; then
        echo "flow guard: $log is missing or empty"
        status=1
        continue
    fi
    if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log"; then
        echo "flow guard: $log has constraints that match nothing"
        status=1
    fi
done
exit $status
