#!/bin/bash
# Landing checks
# Runs each step to its end, prints its verdict, and closes with the count of steps passed and failed.

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

# Run one step and count it
step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "== $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "== $name: FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log"
    fi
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

step signoff-function signoff_step build/ci/signoff-function.out run signoff/scan_integrator.toml \
    --only lock,design,bench,mutants,coverage -j 12 --out build/signoff-ci
step full-only-sources make full-only-sources
step signoff-function-metal signoff_step build/ci/signoff-function-metal.out run signoff/scan_integrator-base-metal.toml \
    --only design,bench -j 12 --out build/signoff-ci-metal
step schedule python3 tests/schedule/check_schedule.py
step flow-place make flow-place
step equivalence-layout make equivalence-layout
step signoff-early signoff_step build/ci/signoff-early.out run signoff/scan_integrator.toml \
    --early build/orfs/results/ihp-sg13g2/scan_integrator/base/3_5_place_dp.def -j 12
step check-floorplan make check-floorplan
step check-floorplan-cases make check-floorplan-cases
step check-scan-chains make check-scan-chains check-scan-chains-cases
step check-spare-cells make check-spare-cells-placed check-spare-cells-bad
step metal-plan make metal-plan-placed metal-plan-bad
step synth-warnings make check-synth-warnings-bad
step proof-beat-gate make proof-beat-gate proof-beat-gate-bad
step proof-full-only make proof-full-only proof-full-only-bad
step reset-choices make check-reset-choices check-reset-choices-bad RESET_CHOICES_NETLISTS=build/synth/scan_integrator.synth.v
step check-x-reset make check-x-reset check-x-reset-bad
step snapshot-handshake make check-snapshot-handshake check-snapshot-handshake-bad
step window-seeds make check-window-seeds check-window-seeds-bad

# The 160 MHz grade: its lock and bench at its clocks, and its flow through placement
step signoff-function-160 signoff_step build/ci/signoff-function-160.out run signoff/scan_integrator_160.toml \
    --only lock,design,bench -j 12 --out build/signoff-ci-160
step flow-place-160 make flow-place GRADE=160
step equivalence-layout-160 make equivalence-layout GRADE=160
step signoff-early-160 signoff_step build/ci/signoff-early-160.out run signoff/scan_integrator_160.toml \
    --early build/orfs_160/results/ihp-sg13g2/scan_integrator/base/3_5_place_dp.def -j 12
step check-floorplan-160 make check-floorplan GRADE=160
step check-scan-chains-160 make check-scan-chains GRADE=160
step check-spare-cells-160 make check-spare-cells-placed GRADE=160
step metal-plan-160 make metal-plan-placed GRADE=160

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
