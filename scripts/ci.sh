#!/usr/bin/env bash
# runs each landing check in turn and reports every one, failing if any fails
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
mkdir -p build/ci
passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/   | /'
    fi
}

# a step that must fail, to show that an own check catches a bad input
step_fails() {
    local name=$1
    shift
    step "$name" bash -c '! "$@"' _ "$@"
}

threads=${CI_THREADS:-8}

step model python3 -m unittest discover -s tests -p 'test_*.py'
step lane-function signoff run signoff/ntd_lane.toml -j "$threads" --only lock,design,bench --out build/ci/signoff-lane
step top-function signoff run signoff/ntd_top.toml -j "$threads" --only lock,design,bench --out build/ci/signoff-top
step lane-place make lane-ci NUM_CORES="$threads"
step lane-early signoff run signoff/ntd_lane.toml -j "$threads" --early build/ntd_lane/ci/3_place.odb --out build/ci/early-lane
step top-synth make top-synth NUM_CORES="$threads"
step top-early signoff run signoff/ntd_top.toml -j "$threads" --early build/ntd_top/synth.v --out build/ci/early-top
step lane-floorplan openroad -exit -no_init scripts/check_floorplan.tcl build/ntd_lane/ci/3_place.odb flow/ntd_lane/targets.tcl
step_fails lane-floorplan-bad openroad -exit -no_init scripts/check_floorplan.tcl build/ntd_lane/ci/3_place.odb tests/cases/floorplan_bad_targets.tcl

if ((failed)); then
    echo "failed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
