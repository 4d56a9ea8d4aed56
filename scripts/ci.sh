#!/usr/bin/env bash
# Runs the landing checks in three lanes side by side and ends with a line
# of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# Each step writes its log and a result line of its own. A failed step does
# not stop the ones after it unless they need its results.
step() {
    local name=$1
    shift
    local begin=$SECONDS
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "pass $name $((SECONDS - begin))" > "$out/$name.result"
        echo "--- $name: pass ($((SECONDS - begin)) s)"
    else
        echo "FAIL $name $((SECONDS - begin))" > "$out/$name.result"
        echo "--- $name: FAIL ($((SECONDS - begin)) s)"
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

# Three lanes run side by side, at pinned job and thread counts that add up
# to about the machine's 15 cores: the function checks of the top, those of
# the slice, and the flow with the checks that need its results. Function:
# lock, design description, benches, coverage and mutants. The top's
# mutant runs take longest, so the top gets 7 jobs and the slice 3.
(
    step slice_function signoff_step "$out/slice_function.out" signoff/ssm_slice.toml \
        --only lock,design,bench,coverage,mutants -j 3 --out "$out/signoff/slice_function"

    # Benches of the 64-service build at both levels
    step slice_bench_s64 signoff_step "$out/slice_bench_s64.out" signoff/ssm_slice_s64.toml \
        --only design,bench -j 3 --out "$out/signoff/slice_bench_s64"
    step top_bench_s64 signoff_step "$out/top_bench_s64.out" signoff/icefall_ssm_s64.toml \
        --only design,bench -j 3 --out "$out/signoff/top_bench_s64"

    # The 64-service build placed at both levels, with its floorplan checks
    export PNR_THREADS=3 SYNTH_THREADS=3
    step place_s64 make place-slice abstract-slice place-top VARIANT=s64
    step floorplan_s64 make check-floorplan-slice check-floorplan-top VARIANT=s64
) &
step top_function signoff_step "$out/top_function.out" signoff/icefall_ssm.toml \
    --only lock,design,bench,coverage,mutants -j 7 --out "$out/signoff/top_function" &
(
    # Flow of the slice through its views, and the top placed on them
    export PNR_THREADS=4 SYNTH_THREADS=4 EQUIVALENCE_THREADS=4
    step place make place-slice abstract-slice place-top
    step flow_guard make flow-guard
    step flow_guard_bad make flow-guard-bad

    # Spare islands of both placed levels
    step spare_check_place make spare-check STAGE=place

    # Equivalence of the flow's last slice netlist with the RTL
    step equivalence make equivalence-slice-place

    # Constraints and taps of every level before routing
    step slice_early signoff_step "$out/slice_early.out" signoff/ssm_slice.toml \
        --early build/ssm_slice/place/ssm_slice.def -j 2 --out "$out/signoff/slice_early"
    step top_early signoff_step "$out/top_early.out" signoff/icefall_ssm.toml \
        --early build/icefall_ssm/place/icefall_ssm.def -j 2 --out "$out/signoff/top_early"

    # Floorplan and scan targets, and the check's own bad input
    step floorplan make check-floorplan-slice check-floorplan-top
    step floorplan_bad make check-floorplan-bad

    # Accepted sizes and memory choices, and the check's bad input
    step sizes make elaboration-sizes
    step sizes_bad make elaboration-sizes-bad

) &
wait

# Results in order, with the last lines of each failed log
steps="slice_function slice_bench_s64 top_bench_s64 place_s64 floorplan_s64 top_function place flow_guard
    flow_guard_bad spare_check_place equivalence slice_early top_early floorplan floorplan_bad sizes sizes_bad"
passed=0
failures=()
for name in $steps; do
    if [[ -f $out/$name.result ]] && read -r verdict _ seconds < "$out/$name.result"; then
        :
    else
        verdict=FAIL
        seconds=0
    fi
    echo "$verdict $name ($seconds s)"
    if [[ $verdict == pass ]]; then
        passed=$((passed + 1))
        tail -n 3 "$out/$name.log"
    else
        failures+=("$name")
        tail -n 40 "$out/$name.log" 2>/dev/null
    fi
done

echo "ci: ${passed} passed, ${#failures[@]} failed in $((SECONDS - start)) s"
if [[ ${#failures[@]} -ne 0 ]]; then
    echo "ci: failed steps: ${failures[*]}"
    exit 1
fi
