#!/usr/bin/env bash
# Builds each build's levels to GDS, runs the sign-off command on each and
# the project's own checks, and ends with one line a check, one verdict for
# each build and one for all. With no argument both builds are signed off in
# turn, the 128-service build first; "default" or "s64" names one of them.
# Exits 1 when a check fails or can't run.
set -uo pipefail
cd "$(dirname "$0")/.."

builds=("$@")
if [[ ${#builds[@]} -eq 0 ]]; then
    builds=(default s64)
fi
for build in "${builds[@]}"; do
    if [[ $build != default && $build != s64 ]]; then
        echo "signoff: no build $build (the builds are default and s64)"
        exit 2
    fi
done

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
    make scan-shift SCAN_SLICE_DB="build/$slice/finish/$slice.odb" SCAN_TOP_DB="build/$top/finish/$top.odb" \
        SCAN_SLICE_REPORT="$PWD/$1" SCAN_TOP_REPORT="$PWD/$2"
}

verdicts='^(PASS|FAIL|NOT MEASURED) [a-z_0-9]+:'

# Own checks on the final layouts
own_checks() {
    step flat_func '^flat ' '' make flat-timing-routed-func
    step flat_shift '^flat ' '' make flat-timing-routed-shift
    step scan_shift '^scan: [0-9]+ chains' '' scan_shift "build/$slice/place/figures.txt" \
        "build/$top/place/scan_chains.txt"
    step fourstate_rtl '^FOURSTATE ' '' make fourstate-rtl
    step fourstate_gates '^FOURSTATE ' '' make fourstate-gates \
        FOURSTATE_SLICE_NETLIST="build/$slice/finish/$slice.v" \
        FOURSTATE_TOP_NETLIST="build/$top/finish/views/$top.v"
    step floorplan_slice 'check_floorplan: ' "$verdicts" make check-floorplan-slice-finish
    step floorplan_top 'check_floorplan: ' "$verdicts" make check-floorplan-top-finish
    step measure_slice '^measure_targets: ' "$verdicts" make measure-slice STAGE=finish
    step measure_top '^measure_targets: ' "$verdicts" make measure-top STAGE=finish
    step clock_slew_slice '^clock_slew .* (PASS|FAIL)' '^clock_slew ' make clock-slew-slice
    step clock_slew_top '^clock_slew .* (PASS|FAIL)' '^clock_slew ' make clock-slew-top
    step pin_orders '^pin_order: ' '' make pin-orders
    step bus_plan '^bus_plan_tables: ' '' make bus-plan-tables
    step abstracts '^abstract_check: (PASS|FAIL)' '' make abstract-check
    step handoff_sdc '^sdc_check: (PASS|FAIL)' '' make sdc-check
    if [[ -z $VARIANT ]]; then
        # Every pin order and shape of both levels stays that of 1.1.
        step pin_orders_kept '^pin_orders_kept: ' '' make pin-orders-kept
    else
        # The pins keep the order of 1.4 along every edge, and the orders
        # and shapes of the build's own freeze.
        step pin_orders_kept '^pin_(orders_kept|edge_order): ' '^pin_(orders_kept|edge_order): ' \
            make pin-orders-derivative
    fi
}

# Each own check must also reject its bad input. The derivative runs those
# of the checks that it runs, with its own layouts where a case is made from
# them, and the cases of its own checks. The assertion cases stay with the
# default build: at 64 services the run of ingress_ready_unguarded passes,
# so its assertion is never reached there.
bad_targets_default="flow-guard-bad check-floorplan-bad measure-bad scan-bad-case fourstate-bad-case
    flat-timing-bad clock-slew-bad pin-order-bad bus-plan-tables-bad abstract-check-bad sdc-check-bad latency-bad assertions-bad release-sums-bad
    liberty-compare-bad spare-check-bad spare-scan-bad pin-orders-kept-bad power-study-bad elaboration-sizes-bad"
bad_targets_s64="flow-guard-bad check-floorplan-bad check-floorplan-stacked-bad measure-bad scan-bad-case
    fourstate-bad-case flat-timing-bad clock-slew-bad pin-order-bad pin-orders-kept-bad pin-orders-derivative-bad
    bus-plan-tables-bad abstract-check-bad sdc-check-bad latency-bad spare-check-bad spare-scan-bad power-study-bad"

bad_inputs() {
    local target failed=() targets=$1
    for target in $targets; do
        make "$target" || failed+=("$target")
    done
    # The verdict check itself must refuse the other verdicts.
    local line
    for line in "SIGNOFF OPEN $top: 28 passed" "SIGNOFF PARTIAL $top: 5 passed" \
        "SIGNOFF PASS ${top}_whole: 29 passed" "SIGNOFF PASS $slice: 31 passed" \
        "SIGNOFF FAIL $top (not signed off)"; do
        if verdict_passes "$top" "$line"; then
            failed+=("verdict_passes on '$line'")
        fi
    done
    if [[ ${#failed[@]} -ne 0 ]]; then
        echo "bad_inputs: FAIL, not rejected or not run: ${failed[*]}"
        return 1
    fi
    echo "bad_inputs: PASS, $(wc -w <<< "$targets") checks and the verdict check rejected their bad inputs"
}

# $1 the build: default (VARIANT empty, 128 services) or s64. Each build has
# its own level names, build folders and summary, and ends on one line.
sign_off_build() {
    export VARIANT=${1#default}
    # Names that make exported for the calling build, which each make call
    # sets again from VARIANT
    unset SLICE TOP MACROS SERVICES
    local suffix=${VARIANT:+_$VARIANT}
    slice=ssm_slice$suffix
    top=icefall_ssm$suffix
    out=build/make_signoff$suffix
    summary=$out/summary.txt
    rm -rf "$out"
    mkdir -p "$out"
    : > "$summary"
    local begin=$SECONDS

    # The layout, in order the slice to GDS and views and then the top on them
    if ! step layout '^gds_merge: wrote' '' make handoff-slice handoff-top picture-top-routed; then
        tee "$summary" < "$summary.layout"
        echo "signoff $1: FAIL, the layout failed and nothing else was run" | tee -a "$summary"
        return 1
    fi

    # The sign-off command on the slice and then the top, which needs the
    # slice's report. The latency comes from the top's bench and gate runs.
    (
        step signoff_slice '^SIGNOFF ' '^(FAIL|ERROR) ' signoff_level "$slice" $slice_flags
        step signoff_top '^SIGNOFF ' '^(FAIL|ERROR) ' signoff_level "$top" $top_flags
        step latency '^latency ' '^(PASS|FAIL) ' make latency-table
    ) &
    local levels=$! whole=

    # Power over the whole workload run at both levels, as releases 1.2 and
    # 1.3 were measured, beside the window that sign-off takes. The top
    # counts each slice at the slice's own whole-run figure. Only the
    # 128-service build has these configurations.
    if [[ -z $VARIANT ]]; then
        (
            step power_whole_slice '^power_whole: ' '' power_whole ssm_slice
            step power_whole_top '^power_whole: ' '' power_whole icefall_ssm
        ) &
        whole=$!
    fi

    # Own checks beside the sign-off runs, at small thread counts
    (
        export PNR_THREADS=$check_threads SYNTH_THREADS=$check_threads SIM_THREADS=$check_threads
        export EQUIVALENCE_THREADS=$check_threads MEASURE_THREADS=1

        # Own checks on the final layouts and the spare cells, every one free.
        # The released build also holds its views to the release's hash list
        # and its Liberty to the committed 1.3 summaries.
        own_checks
        step spare_check '^spare_check: ' '^spare_check: ' make spare-check
        step spare_tables '^spare_tables: ' '' make spare-tables
        if [[ -z $VARIANT ]]; then
            step release_sums '^release_sums: ' '' make release-sums-check
            step liberty_moves '^liberty_compare: ' '' make liberty-compare
            step sizes '^elaboration_sizes: ' '' make elaboration-sizes
            step bad_inputs '^bad_inputs: ' '' bad_inputs "$bad_targets_default"
        else
            step bad_inputs '^bad_inputs: ' '' bad_inputs "$bad_targets_s64"
        fi

        # Each clock gate held closed in a patched copy of the RTL fails a
        # run of the bench of its level.
        step gates_closed '^gates-closed: ' '^[a-z0-9_]+: (caught|MISSED|NOT RUN)' make gates-closed
    )

    wait "$levels"
    if [[ -n $whole ]]; then
        wait "$whole"
    fi

    # Where the power goes in the window, from both levels' sign-off folders
    step power_study '^power_study: ' '^power_study: ' make power-study

    # Summary, one line a check
    local own="flat_func flat_shift scan_shift fourstate_rtl fourstate_gates floorplan_slice floorplan_top
        measure_slice measure_top clock_slew_slice clock_slew_top pin_orders bus_plan abstracts handoff_sdc pin_orders_kept"
    local steps="layout signoff_slice signoff_top latency power_study $own spare_check spare_tables bad_inputs
        gates_closed"
    if [[ -z $VARIANT ]]; then
        steps="layout signoff_slice signoff_top latency power_whole_slice power_whole_top power_study $own
            spare_check spare_tables release_sums liberty_moves sizes bad_inputs gates_closed"
    fi
    local name
    for name in $steps; do
        cat "$summary.$name" 2>/dev/null || echo "FAIL $name: did not run"
    done > "$summary"
    echo
    cat "$summary"
    local checks failed verdict
    checks=$(grep -c -E '^ *(PASS|FAIL)' "$summary")
    failed=$(grep -c -E '^ *FAIL' "$summary")
    if [[ $failed -ne 0 ]]; then
        verdict="signoff $1: FAIL, $failed of $checks checks failed"
    else
        verdict="signoff $1: PASS, $checks checks"
    fi
    echo "$verdict ($slice and $top, $(( (SECONDS - begin) / 60 )) min)" | tee -a "$summary"
    [[ $failed -eq 0 ]]
}

# Builds in turn, each in a shell of its own
verdicts_of_builds=()
failed_builds=()
for build in "${builds[@]}"; do
    ( sign_off_build "$build" ) || failed_builds+=("$build")
    suffix=${build#default}
    verdicts_of_builds+=("$(tail -n 1 "build/make_signoff${suffix:+_$suffix}/summary.txt" 2>/dev/null \
        || echo "signoff $build: FAIL, no summary")")
done

echo
printf '%s\n' "${verdicts_of_builds[@]}"
echo "signoff: wall time $(( (SECONDS - start) / 60 )) min, at commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with changes')"
if [[ ${#failed_builds[@]} -ne 0 ]]; then
    echo "signoff: FAIL, ${#failed_builds[@]} of ${#builds[@]} builds failed (${failed_builds[*]})"
    exit 1
fi
echo "signoff: PASS, ${#builds[@]} builds (${builds[*]})"
