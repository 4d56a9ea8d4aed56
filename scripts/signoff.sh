#!/usr/bin/env bash
# Builds both levels to GDS, runs the sign-off command on each and the
# project's own checks, and ends with one line a check. Exits 1 when a check
# fails or can't run.
set -uo pipefail
cd "$(dirname "$0")/.."

# Thread counts
# The layout runs alone. After it, one sign-off run at a time goes beside
# the own checks and the whole-run power, which take fewer threads, so the
# machine stays near 12.
export PNR_THREADS=${PNR_THREADS:-8}
export SYNTH_THREADS=${SYNTH_THREADS:-8}
export SIM_THREADS=${SIM_THREADS:-4}
export EQUIVALENCE_THREADS=${EQUIVALENCE_THREADS:-4}
export MEASURE_THREADS=${MEASURE_THREADS:-2}
signoff_jobs=${SIGNOFF_JOBS:-6}
whole_jobs=${WHOLE_JOBS:-2}
check_threads=${CHECK_THREADS:-2}
# Extra options of the sign-off command for each level, such as --record
slice_flags=${SIGNOFF_SLICE_FLAGS:-}
top_flags=${SIGNOFF_TOP_FLAGS:-}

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

# $1 level: the power check alone over the whole workload run, from the
# run's first to its last FIGURE time (signoff/LEVEL_whole_run.toml). It
# passes only when the power check passed, and prints the level's power.
# The sign-off command counts a hardened slice at its own figure only from
# a whole sign-off report, so the top's run counts its own logic and the
# step adds each slice at the slice's whole-run figure, as the top's
# sign-off run does with the window.
power_whole() {
    local level=$1 status=0 folder=build/signoff/${1}_whole_run
    signoff run "signoff/${level}_whole_run.toml" --only power -j "$whole_jobs" --out "$folder" 2>&1 \
        | tee "$out/${level}_whole.run" || status=$?
    python3 - "$folder/report.json" "$level" build/signoff/ssm_slice_whole_run/report.json <<'END' || status=1
import json, sys
def power(path, level):
    check = json.load(open(path))['checks']['power']
    if check['status'] != 'pass' or 'power_mw' not in check['figures']:
        sys.exit(f"power_whole: FAIL, {level}: the power check ended {check['status']}")
    return check['figures']
level = sys.argv[2]
figures = power(sys.argv[1], level)
own = figures['power_mw']['value']
line = f"power_whole: {level} {own:.2f} mW over {figures['workload_ns']['value']:.0f} ns of the workload run"
if level == 'icefall_ssm':
    if figures['macro_power_mw']['value'] != 0:
        sys.exit('power_whole: FAIL, icefall_ssm: the slices were counted already')
    slice_mw = power(sys.argv[3], 'ssm_slice')['power_mw']['value']
    line = (f"power_whole: icefall_ssm {own + 8 * slice_mw:.2f} mW over {figures['workload_ns']['value']:.0f} ns "
            f"of the workload run ({own:.2f} mW of its own logic and 8 slices at {slice_mw:.2f} mW)")
print(line)
END
    return "$status"
}

# Scan shift through the final netlists, with the chain lengths that the
# layout reports. A report without them would leave the lengths unchecked,
# so it fails here. $1 and $2 the slice's and the top's length reports.
scan_shift() {
    if ! grep -q '^scan_chain_lengths ' "$1" 2> /dev/null || ! grep -q '^chain ' "$2" 2> /dev/null; then
        echo "scan_shift: no chain lengths in $1 or $2"
        return 1
    fi
    make scan-shift SCAN_SLICE_DB=build/ssm_slice/finish/ssm_slice.odb \
        SCAN_TOP_DB=build/icefall_ssm/finish/icefall_ssm.odb SCAN_SLICE_REPORT="$PWD/$1" SCAN_TOP_REPORT="$PWD/$2"
}

verdicts='^(PASS|FAIL|NOT MEASURED) [a-z_0-9]+:'

# Own checks on the final layouts
own_checks() {
    step flat_func '^flat ' '' make flat-timing-routed-func
    step flat_shift '^flat ' '' make flat-timing-routed-shift
    step scan_shift '^scan: [0-9]+ chains' '' scan_shift build/ssm_slice/place/figures.txt \
        build/icefall_ssm/place/scan_chains.txt
    step fourstate_rtl '^FOURSTATE ' '' make fourstate-rtl
    step fourstate_gates '^FOURSTATE ' '' make fourstate-gates \
        FOURSTATE_SLICE_NETLIST=build/ssm_slice/finish/ssm_slice.v \
        FOURSTATE_TOP_NETLIST=build/icefall_ssm/finish/views/icefall_ssm.v
    step floorplan_slice 'check_floorplan: ' "$verdicts" make check-floorplan-slice-finish
    step floorplan_top 'check_floorplan: ' "$verdicts" make check-floorplan-top-finish
    step measure_slice '^measure_targets: ' "$verdicts" make measure-slice STAGE=finish
    step measure_top '^measure_targets: ' "$verdicts" make measure-top STAGE=finish
    step clock_slew_slice '^clock_slew .* (PASS|FAIL)' '^clock_slew ' make clock-slew-slice
    step clock_slew_top '^clock_slew .* (PASS|FAIL)' '^clock_slew ' make clock-slew-top
    step pin_orders '^pin_order: ' '' make pin-orders
    step bus_plan '^bus_plan_tables: ' '' make bus-plan-tables
    # Every pin order and shape of both levels stays that of 1.1.
    step pin_orders_kept '^pin_orders_kept: ' '' make pin-orders-kept
}

# The layout, in order the slice to GDS and views and then the top on them
if ! step layout '^gds_merge: wrote' '' make handoff-slice handoff-top picture-top-routed; then
    cat "$summary.layout"
    echo "signoff: FAIL, the layout failed and nothing else was run"
    exit 1
fi

# The sign-off command on the slice and then the top, which needs the
# slice's report. The latency comes from the top's bench and gate runs.
(
    step signoff_slice '^SIGNOFF ' '^(FAIL|ERROR) ' signoff_level ssm_slice $slice_flags
    step signoff_top '^SIGNOFF ' '^(FAIL|ERROR) ' signoff_level icefall_ssm $top_flags
    step latency '^latency ' '^(PASS|FAIL) ' make latency-table
) &
levels=$!

# Power over the whole workload run at both levels, as releases 1.2 and 1.3
# were measured, beside the window that sign-off takes. The top counts
# each slice at the slice's own whole-run figure.
(
    step power_whole_slice '^power_whole: ' '' power_whole ssm_slice
    step power_whole_top '^power_whole: ' '' power_whole icefall_ssm
) &
whole=$!

# Own checks beside the sign-off runs, at small thread counts
export PNR_THREADS=$check_threads SYNTH_THREADS=$check_threads SIM_THREADS=$check_threads
export EQUIVALENCE_THREADS=$check_threads MEASURE_THREADS=1

# Own checks on the final layouts, the spare cells, every one free, and the
# Liberty views against the committed 1.3 summaries
own_checks
step spare_check '^spare_check: ' '^spare_check: ' make spare-check
step spare_tables '^spare_tables: ' '' make spare-tables
step liberty_moves '^liberty_compare: ' '' make liberty-compare

# Each own check must also reject its bad input.
bad_targets="flow-guard-bad check-floorplan-bad measure-bad scan-bad-case fourstate-bad-case flat-timing-bad
    clock-slew-bad pin-order-bad bus-plan-tables-bad latency-bad assertions-bad release-sums-bad
    liberty-compare-bad spare-check-bad spare-scan-bad pin-orders-kept-bad power-study-bad"
bad_inputs() {
    local target failed=()
    for target in $bad_targets; do
        make "$target" || failed+=("$target")
    done
    # The verdict check itself must refuse the other verdicts.
    local line
    for line in "SIGNOFF OPEN icefall_ssm: 28 passed" "SIGNOFF PARTIAL icefall_ssm: 5 passed" \
        "SIGNOFF PASS icefall_ssm_whole: 29 passed" "SIGNOFF PASS ssm_slice: 31 passed" \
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
wait "$whole"

# Where the power goes in the window, from both levels' sign-off folders
step power_study '^power_study: ' '^power_study: ' make power-study

# Summary, one line a check
own="flat_func flat_shift scan_shift fourstate_rtl fourstate_gates floorplan_slice floorplan_top measure_slice
    measure_top clock_slew_slice clock_slew_top pin_orders bus_plan pin_orders_kept"
steps="layout signoff_slice signoff_top latency power_whole_slice power_whole_top power_study $own spare_check
    spare_tables liberty_moves bad_inputs"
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
