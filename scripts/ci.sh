#!/bin/bash
# Landing checks

cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status
run_start=$SECONDS

base_results=build/orfs/results/ihp-sg13g2/scan_integrator/base
grade_results=build/orfs_160/results/ihp-sg13g2/scan_integrator/base
compact_results=build/orfs_compact/results/ihp-sg13g2/scan_integrator/base
w128_results=build/orfs_w128/results/ihp-sg13g2/scan_integrator/base

# Every step, in the order of the summary
steps=(
    full-only-sources w128-sources compact-design synth-warnings
    flow-place flow-place-160 flow-place-compact equivalence-layout equivalence-layout-160 window-seeds
    signoff-function signoff-function-160
    signoff-function-metal proof-full-only proof-beat-gate
    signoff-early-160 check-floorplan-160 check-scan-chains-160 check-spare-cells-160 metal-plan-160
    signoff-early check-floorplan check-floorplan-cases check-scan-chains check-spare-cells metal-plan reset-choices
    check-floorplan-compact signoff-early-compact
    check-x-reset snapshot-handshake schedule
    flow-place-w128 equivalence-layout-w128 signoff-early-w128 check-floorplan-w128 signoff-function-w128
    w128-bench-equal
)

# Each lane's budget in seconds, and the budget of the whole run
# CI aims at 20 minutes and misses it. With the placed-netlist equivalences guided by the synthesis stages, the
# run of 1186c78 (its first 14 minutes beside the end of a sign-off run) took 847, 1,314, 1,104 and 1,409 s in the
# layout, function, checks and w128 lanes, and 1,421 s in all; alone on the machine the run of c2e80e7 took
# 1,443 s in the function lane and 1,185 s in the checks lane. Each budget leaves about 15% above the larger time.
declare -A budgets=([layout]=980 [function]=1660 [checks]=1360 [w128]=1620)
ci_budget=1680

# Print a block of lines in one piece, since the lanes share the output
say() {
    flock build/ci/.output cat
}

# Run one step into its own log, print its verdict when it ends, and keep the verdict for the count
step_failures=0
step() {
    local name=$1
    shift
    echo "== $name: $*" | say
    local start=$SECONDS
    if ( "$@" ) > "build/ci/$name.log" 2>&1; then
        echo "PASS $((SECONDS - start))" > "build/ci/$name.status"
        echo "== $name: PASS ($((SECONDS - start)) s)" | say
    else
        echo "FAIL $((SECONDS - start))" > "build/ci/$name.status"
        step_failures=$((step_failures + 1))
        { echo "== $name: FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
          tail -25 "build/ci/$name.log"; } | say
    fi
}

# Wait until the steps named have ended, whatever their verdict
after() {
    local name
    for name in "$@"; do
        if [[ " ${steps[*]} " != *" $name "* ]]; then
            echo "ci: after names $name, which is no step" | say
            step_failures=$((step_failures + 1))
            return 1
        fi
        until [ -e "build/ci/$name.status" ]; do
            sleep 2
        done
    done
}

# Check the sign-off command's verdict line as well as its exit code
signoff_step() {
    local log=$1
    shift
    signoff "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && tail -1 "$log" | grep -Eq "^SIGNOFF (PASS|PARTIAL)"
}

# Layouts, their equivalence and the window run across seeds, 8 threads
# Synthesis and the equivalence checker each take 8 threads, the layout flow 6. The base's equivalence is the
# longest step, so it starts as soon as the three layouts are placed. Every check of the layouts reads the
# detailed placement: the placed netlist (3_place.v) is written there, and the floorplan check finds unlegalized
# cells inside the macro halos at global placement.
lane_layout() {
    local step_failures=0
    step flow-place make flow-place
    step flow-place-160 make flow-place GRADE=160
    step flow-place-compact make flow-place GRADE=compact
    step equivalence-layout make equivalence-layout
    step equivalence-layout-160 make equivalence-layout equivalence-layout-bad GRADE=160
    step window-seeds make check-window-seeds check-window-seeds-bad WINDOW_JOBS=8
    [ $step_failures -eq 0 ]
}

# Sign-off's function checks of the 137.5 MHz block and the 160 MHz grade, 4 threads
lane_function() {
    local step_failures=0
    step signoff-function signoff_step build/ci/signoff-function.out run signoff/scan_integrator.toml \
        --only lock,design,bench,mutants,coverage -j 4 --out build/signoff-ci
    step signoff-function-160 signoff_step build/ci/signoff-function-160.out run signoff/scan_integrator_160.toml \
        --only lock,design,bench -j 4 --out build/signoff-ci-160
    [ $step_failures -eq 0 ]
}

# The patched RTL, the proofs and the checks of each placed layout, 3 threads
# The base-metal revision's design and bench stand for the compact derivative's too, whose design description
# differs only in its flow entry (compact-design).
lane_checks() {
    local step_failures=0
    step signoff-function-metal signoff_step build/ci/signoff-function-metal.out \
        run signoff/scan_integrator-base-metal.toml --only design,bench -j 3 --out build/signoff-ci-metal
    step proof-full-only make proof-full-only proof-full-only-bad FULL_ONLY_PROOF_JOBS=3
    step proof-beat-gate make proof-beat-gate proof-beat-gate-bad BEAT_GATE_JOBS=3

    after flow-place-160
    step signoff-early-160 signoff_step build/ci/signoff-early-160.out run signoff/scan_integrator_160.toml \
        --early $grade_results/3_5_place_dp.def -j 3
    step check-floorplan-160 make check-floorplan GRADE=160
    step check-scan-chains-160 make check-scan-chains GRADE=160
    step check-spare-cells-160 make check-spare-cells-placed GRADE=160
    step metal-plan-160 make metal-plan-placed GRADE=160

    after flow-place
    step signoff-early signoff_step build/ci/signoff-early.out run signoff/scan_integrator.toml \
        --early $base_results/3_5_place_dp.def -j 3
    step check-floorplan make check-floorplan
    step check-floorplan-cases make check-floorplan-cases
    step check-scan-chains make check-scan-chains check-scan-chains-cases
    step check-spare-cells make check-spare-cells-placed check-spare-cells-bad
    step metal-plan make metal-plan-placed metal-plan-bad
    step reset-choices make check-reset-choices check-reset-choices-bad \
        RESET_CHOICES_NETLISTS=build/synth/scan_integrator.synth.v

    after flow-place-compact
    step check-floorplan-compact make check-floorplan-compact check-floorplan-compact-bad GRADE=compact
    step signoff-early-compact signoff_step build/ci/signoff-early-compact.out \
        run signoff/scan_integrator_compact.toml --early $compact_results/3_5_place_dp.def -j 3

    step check-x-reset make check-x-reset check-x-reset-bad
    step snapshot-handshake make check-snapshot-handshake check-snapshot-handshake-bad
    step schedule python3 tests/schedule/check_schedule.py
    [ $step_failures -eq 0 ]
}

# The deeper-memory derivative: its layout, equivalence, early sign-off, floorplan check, design and bench, 4 threads
# The flow takes 6 threads and the equivalence checker 8 while they run, and the two bench builds of the equality
# check 4 each, side by side; the other steps 3 or 4.
lane_w128() {
    local step_failures=0
    step flow-place-w128 make flow-place GRADE=w128
    step equivalence-layout-w128 make equivalence-layout GRADE=w128
    step signoff-early-w128 signoff_step build/ci/signoff-early-w128.out run signoff/scan_integrator_w128.toml \
        --early $w128_results/3_5_place_dp.def -j 3
    step check-floorplan-w128 make check-floorplan-w128 check-floorplan-w128-bad GRADE=w128 \
        W128_FLOORPLAN_DEFS=$w128_results/3_5_place_dp.def
    step signoff-function-w128 signoff_step build/ci/signoff-function-w128.out run signoff/scan_integrator_w128.toml \
        --only lock,design,bench -j 4 --out build/signoff-ci-w128
    step w128-bench-equal sh -c 'make -j 2 w128-bench-equal && make w128-bench-equal-bad'
    [ $step_failures -eq 0 ]
}

# Run a lane and report its time against its budget
timed_lane() {
    local name=$1
    local start=$SECONDS
    "lane_$name"
    local status=$?
    local seconds=$((SECONDS - start))
    echo "== lane $name: $seconds s of its budget of ${budgets[$name]} s" | say
    if [ $seconds -gt "${budgets[$name]}" ]; then
        echo "== lane $name: over its budget" | say
        status=1
    fi
    return $status
}

# Sources that several lanes read, made once before the lanes start
step full-only-sources make full-only-sources
step w128-sources make w128-sources
step compact-design make check-compact-design check-compact-design-bad
step synth-warnings make check-synth-warnings-bad

# Lanes, 19 threads in all while the layouts are placed, fewer once they are
timed_lane layout &
lanes=($!)
timed_lane function &
lanes+=($!)
timed_lane checks &
lanes+=($!)
timed_lane w128 &
lanes+=($!)
lane_status=0
for pid in "${lanes[@]}"; do
    wait "$pid" || lane_status=1
done

# Count the verdicts, a step without one as failed
passed=0
failed=0
failures=""
for name in "${steps[@]}"; do
    verdict=none
    seconds=""
    [ -e "build/ci/$name.status" ] && read -r verdict seconds < "build/ci/$name.status"
    printf '   %-24s %-5s %5s s\n' "$name" "$verdict" "${seconds:--}"
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done
echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed in $((SECONDS - run_start)) s, against a budget of $ci_budget s"
if [ $((SECONDS - run_start)) -gt $ci_budget ]; then
    echo "ci: over the budget of $ci_budget s"
    lane_status=1
fi
[ $failed -eq 0 ] && [ $lane_status -eq 0 ]
