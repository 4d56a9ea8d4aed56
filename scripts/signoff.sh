#!/usr/bin/env bash
# Builds both levels of release 1.2 to GDS and the release 1.3 ECO on them,
# runs the sign-off command on each of the four and the project's own checks
# on both releases, and ends with one line a check. Exits 1 when a check
# fails or can't run.
set -uo pipefail
cd "$(dirname "$0")/.."

# Thread counts
# The 1.2 layout runs alone. After it, at most two sign-off runs go side by
# side, and the ECO layouts and the own checks beside them take fewer
# threads, so the machine stays near 12.
export PNR_THREADS=${PNR_THREADS:-8}
export SYNTH_THREADS=${SYNTH_THREADS:-8}
export SIM_THREADS=${SIM_THREADS:-4}
export EQUIVALENCE_THREADS=${EQUIVALENCE_THREADS:-4}
export MEASURE_THREADS=${MEASURE_THREADS:-2}
signoff_jobs=${SIGNOFF_JOBS:-6}
eco_threads=${ECO_THREADS:-6}
check_threads=${CHECK_THREADS:-2}
# Extra options of the sign-off command for each level, such as --record
slice_flags=${SIGNOFF_SLICE_FLAGS:-}
top_flags=${SIGNOFF_TOP_FLAGS:-}
slice_eco_flags=${SIGNOFF_SLICE_ECO_FLAGS:-}
top_eco_flags=${SIGNOFF_TOP_ECO_FLAGS:-}

out=build/make_signoff
rm -rf "$out"
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
start=$SECONDS

# $1 name, $2 pattern of the log line that gives the figure, $3 pattern of
# the log's own verdict lines that are copied below it ('' for none), then
# the command. A step passes on exit code 0 alone.
step() {
    local name=$1 pattern=$2 details=$3
    shift 3
    local begin=$SECONDS status=0
    echo "=== $name ($(date -u +%H:%M:%S))"
    "$@" > "$out/$name.log" 2>&1 || status=$?
    local figure verdict=PASS
    figure=$(grep -E -- "$pattern" "$out/$name.log" | tail -n 1)
    if [[ $status -ne 0 ]]; then
        verdict=FAIL
        tail -n 30 "$out/$name.log"
    fi
    {
        printf '%-4s %-22s %5d s  %s\n' "$verdict" "$name" $((SECONDS - begin)) "${figure:-no figure line}"
        if [[ -n $details ]]; then
            grep -E -- "$details" "$out/$name.log" | sed -e "s|^\([A-Z]*\) |\1 $name/|" -e 's/^/  /'
        fi
    } >> "$summary.$name"
    echo "--- $name: $verdict ($((SECONDS - begin)) s)"
    return "$status"
}

# $1 level, $2 the last line of its run: true only for its SIGNOFF PASS
verdict_passes() {
    [[ $2 =~ ^SIGNOFF\ PASS\ $1: ]]
}

# $1 level, then its extra options: a whole sign-off run into the folder
# that the top's levels check reads. It passes only on the verdict SIGNOFF
# PASS for that level, since SIGNOFF OPEN and PARTIAL also exit 0.
signoff_level() {
    local level=$1 status=0 verdict
    shift
    signoff run "signoff/$level.toml" -j "$signoff_jobs" --out "build/signoff/$level" "$@" 2>&1 \
        | tee "$out/$level.run" || status=$?
    verdict=$(tail -n 1 "$out/$level.run")
    if ! verdict_passes "$level" "$verdict"; then
        echo "signoff_level: $level ended with '$verdict', not SIGNOFF PASS"
        return 1
    fi
    return "$status"
}

# Scan shift through the final netlists, with the chain lengths that the
# layout reports. A report without them would leave the lengths unchecked,
# so it fails here. $1 make's prefix, $2 build folder, $3 and $4 the slice's
# and the top's length reports.
scan_shift() {
    if ! grep -q '^scan_chain_lengths ' "$3" 2> /dev/null || ! grep -q '^chain ' "$4" 2> /dev/null; then
        echo "scan_shift: no chain lengths in $3 or $4"
        return 1
    fi
    make "${1}scan-shift" SCAN_SLICE_DB="$2/ssm_slice/finish/ssm_slice.odb" \
        SCAN_TOP_DB="$2/icefall_ssm/finish/icefall_ssm.odb" SCAN_SLICE_REPORT="$PWD/$3" SCAN_TOP_REPORT="$PWD/$4"
}

verdicts='^(PASS|FAIL|NOT MEASURED) [a-z_0-9]+:'

# Own checks of one release on its final layouts. $1 is "" for 1.2, or
# "_eco" for 1.3, whose checks run in the ECO tree (make eco-run-TARGET).
own_checks() {
    local tag=$1 build=build run= slice_report=build/ssm_slice/place/figures.txt
    if [[ -n $tag ]]; then
        build=build/eco
        run=eco-run-
        slice_report=build/eco/ssm_slice/eco/figures.txt
    fi
    step flat_func$tag '^flat ' '' make ${run}flat-timing-routed-func
    step flat_shift$tag '^flat ' '' make ${run}flat-timing-routed-shift
    # The slice's chains are stitched at the 1.2 placement, and the ECO stage
    # reports them with the alarm flop added. The top's chains are those of
    # the 1.2 placement in both releases.
    step scan_shift$tag '^scan: [0-9]+ chains' '' scan_shift "$run" $build $slice_report \
        build/icefall_ssm/place/scan_chains.txt
    step fourstate_rtl$tag '^FOURSTATE ' '' make ${run}fourstate-rtl
    step fourstate_gates$tag '^FOURSTATE ' '' make ${run}fourstate-gates \
        FOURSTATE_SLICE_NETLIST=$build/ssm_slice/finish/ssm_slice.v \
        FOURSTATE_TOP_NETLIST=$build/icefall_ssm/finish/views/icefall_ssm.v
    step floorplan_slice$tag 'check_floorplan: ' "$verdicts" make ${run}check-floorplan-slice-finish
    step floorplan_top$tag 'check_floorplan: ' "$verdicts" make ${run}check-floorplan-top-finish
    step measure_slice$tag '^measure_targets: ' "$verdicts" make ${run}measure-slice STAGE=finish
    step measure_top$tag '^measure_targets: ' "$verdicts" make ${run}measure-top STAGE=finish
    step clock_slew_slice$tag '^clock_slew .* (PASS|FAIL)' '^clock_slew ' make ${run}clock-slew-slice
    step clock_slew_top$tag '^clock_slew .* (PASS|FAIL)' '^clock_slew ' make ${run}clock-slew-top
    step pin_orders$tag '^pin_order: ' '' make ${run}pin-orders
    step bus_plan$tag '^bus_plan_tables: ' '' make ${run}bus-plan-tables
    # Every pin order and shape of both levels stays that of 1.1.
    step pin_orders_kept$tag '^pin_orders_kept: ' '' make ${run}pin-orders-kept
}

# Release 1.2: the layout, in order the slice to GDS and views and then the
# top on them, and its views against the committed hashes
if ! step layout '^gds_merge: wrote' '' make handoff-slice handoff-top picture-top-routed; then
    cat "$summary.layout"
    echo "signoff: FAIL, the layout failed and nothing else was run"
    exit 1
fi
step release_sums '^release_sums: ' '' make release-sums-check RELEASE=1.2

# Release 1.2: the sign-off command on the slice and then the top, which
# needs the slice's report. The latency comes from the top's bench and gate
# runs.
(
    step signoff_slice '^SIGNOFF ' '^(FAIL|ERROR) ' signoff_level ssm_slice $slice_flags
    step signoff_top '^SIGNOFF ' '^(FAIL|ERROR) ' signoff_level icefall_ssm $top_flags
    step latency '^latency ' '^(PASS|FAIL) ' make latency-table
) &
levels=$!

# Release 1.3: the ECO stages on the 1.2 databases, the slice and then the
# top on the ECO slice's views
eco_built=0
if step eco_layout_slice '^gds_merge: wrote' '' env PNR_THREADS=$eco_threads SYNTH_THREADS=$eco_threads \
        make eco-layout-slice \
    && step eco_layout_top '^gds_merge: wrote' '' env PNR_THREADS=$eco_threads SYNTH_THREADS=$eco_threads \
        make eco-layout-top; then
    eco_built=1
fi

# Release 1.3: the ECO slice and then the ECO top, which reads that
# report, in a lane of their own beside the 1.2 lane, so two sign-off runs
# go at a time
eco_levels=
if [[ $eco_built -eq 1 ]]; then
    (
        step signoff_slice_eco '^SIGNOFF ' '^(FAIL|ERROR) ' signoff_level ssm_slice_eco $slice_eco_flags
        step signoff_top_eco '^SIGNOFF ' '^(FAIL|ERROR) ' signoff_level icefall_ssm_eco $top_eco_flags
        step latency_eco '^latency ' '^(PASS|FAIL) ' make latency-table LATENCY_RUNS=build/signoff/icefall_ssm_eco
    ) &
    eco_levels=$!
fi

# Own checks beside the sign-off runs, at small thread counts
export PNR_THREADS=$check_threads SYNTH_THREADS=$check_threads SIM_THREADS=$check_threads
export EQUIVALENCE_THREADS=$check_threads MEASURE_THREADS=1 MASK_LAYERS_THREADS=$check_threads

# Release 1.2: own checks on the final layouts, the spare cells, and the
# Liberty views against the committed 1.1 summaries
own_checks ""
step spare_check '^spare_check: ' '^spare_check: ' make spare-check
step spare_tables '^spare_tables: ' '' make spare-tables
step liberty_moves '^liberty_compare: ' '' make liberty-compare

# Release 1.3: the same checks in the ECO tree, the spares against the used
# lists, the Liberty views against the committed 1.2 summaries, the slice's
# clock insertion and each level's mask layers against 1.2
if [[ $eco_built -eq 1 ]]; then
    own_checks _eco
    step spare_check_eco '^spare_check: ' '^spare_check: ' make spare-check-eco
    step spare_tables_eco '^spare_tables: ' '' make spare-tables-eco
    step liberty_moves_eco '^liberty_compare: ' '' make liberty-compare-eco
    step clock_insertion '^clock_insertion: (PASS|FAIL)' '' make clock-insertion
    step mask_layers '^mask_layers: (PASS|FAIL)' '^mask_layers: (PASS|FAIL)' make mask-layers
fi

# Each own check must also reject its bad input.
bad_targets="flow-guard-bad check-floorplan-bad measure-bad scan-bad-case fourstate-bad-case flat-timing-bad
    clock-slew-bad pin-order-bad bus-plan-tables-bad latency-bad assertions-bad release-sums-bad
    liberty-compare-bad eco-except-bad spare-check-bad spare-scan-bad pin-orders-kept-bad
    mask-layers-bad clock-insertion-bad"
bad_inputs() {
    local target failed=()
    for target in $bad_targets; do
        make "$target" || failed+=("$target")
    done
    # The verdict check itself must refuse the other verdicts.
    local line
    for line in "SIGNOFF OPEN icefall_ssm: 28 passed" "SIGNOFF PARTIAL icefall_ssm: 5 passed" \
        "SIGNOFF PASS icefall_ssm_eco: 29 passed" "SIGNOFF PASS ssm_slice: 31 passed" \
        "SIGNOFF FAIL icefall_ssm (not signed off)"; do
        if verdict_passes icefall_ssm "$line"; then
            failed+=("verdict_passes on '$line'")
        fi
    done
    if [[ ${#failed[@]} -ne 0 ]]; then
        echo "bad_inputs: FAIL, not rejected or not run: ${failed[*]}"
        return 1
    fi
    echo "bad_inputs: PASS, $(wc -w <<< "$bad_targets") checks and the verdict check rejected their bad inputs"
}
step bad_inputs '^bad_inputs: ' '' bad_inputs

wait "$levels"
if [[ -n $eco_levels ]]; then
    wait "$eco_levels"
fi

# Summary, one line a check
own="flat_func flat_shift scan_shift fourstate_rtl fourstate_gates floorplan_slice floorplan_top measure_slice
    measure_top clock_slew_slice clock_slew_top pin_orders bus_plan pin_orders_kept"
steps="layout release_sums signoff_slice signoff_top latency $own spare_check spare_tables liberty_moves bad_inputs
    eco_layout_slice eco_layout_top signoff_slice_eco signoff_top_eco latency_eco $(printf '%s_eco ' $own)
    spare_check_eco spare_tables_eco liberty_moves_eco clock_insertion mask_layers"
for name in $steps; do
    cat "$summary.$name" 2>/dev/null || echo "FAIL $name: did not run"
done > "$summary"
echo
cat "$summary"
checks=$(grep -c -E '^ *(PASS|FAIL)' "$summary")
failed=$(grep -c -E '^ *FAIL' "$summary")
echo "signoff: wall time $(( (SECONDS - start) / 60 )) min, at commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with changes')"
if [[ $failed -ne 0 ]]; then
    echo "signoff: FAIL, $failed of $checks checks failed"
    exit 1
fi
echo "signoff: PASS, $checks checks"
