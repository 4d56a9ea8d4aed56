#!/usr/bin/env bash
# Runs the landing checks in order, each as one step, and ends with a line
# of passed and failed steps. A failed step does not stop the ones after it
# unless they need its results.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name: pass ($((SECONDS - start)) s)"
        tail -n 3 "$out/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 40 "$out/$name.log"
    fi
}

signoff_step() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log.tmp"
    local status=${PIPESTATUS[0]}
    mv "$log.tmp" "$log"
    return "$status"
}

# Function: lock, design description, benches, coverage and mutants at both levels
step slice_function signoff_step "$out/slice_function.out" signoff/ssm_slice.toml \
    --only lock,design,bench,coverage,mutants --out "$out/signoff/slice_function"
step top_function signoff_step "$out/top_function.out" signoff/icefall_ssm.toml \
    --only lock,design,bench,coverage,mutants --out "$out/signoff/top_function"

# Flow of the slice through placement, and the top placed on it
step place make place-slice abstract-slice place-top
step flow_guard make flow-guard
step flow_guard_bad make flow-guard-bad

# Equivalence of the flow's last slice netlist with the RTL
step equivalence make equivalence-slice-place

# Constraints and taps of every level before routing
step slice_early signoff_step "$out/slice_early.out" signoff/ssm_slice.toml \
    --early build/ssm_slice/place/ssm_slice.def --out "$out/signoff/slice_early"
step top_early signoff_step "$out/top_early.out" signoff/icefall_ssm.toml \
    --early build/icefall_ssm/place/icefall_ssm.def --out "$out/signoff/top_early"

# Floorplan and scan targets, and the check's own bad input
step floorplan make check-floorplan-slice check-floorplan-top
step floorplan_bad make check-floorplan-bad

echo "ci: ${passed} passed, ${failed} failed"
if [[ $failed -ne 0 ]]; then
    echo "ci: failed steps: ${failures[*]}"
    exit 1
fi
