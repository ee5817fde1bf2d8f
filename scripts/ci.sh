#!/usr/bin/env bash
# runs each landing check and reports every one, failing if any fails
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
mkdir -p build/ci
rm -f build/ci/*.status

# each step leaves its verdict in build/ci/NAME.status, so that steps can run side by side
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== start $name: $*"
    if "$@" >"$log" 2>&1; then
        echo "pass $((SECONDS - start))" >"build/ci/$name.status"
    else
        echo "fail $((SECONDS - start))" >"build/ci/$name.status"
    fi
    echo "== end $name: $(cat "build/ci/$name.status")"
}

# the function groups run beside the flow, four threads each
function_checks() {
    step lane-function signoff run signoff/ntd_lane.toml -j 4 --only lock,design,bench,mutants,coverage --out build/ci/signoff-lane
}
function_checks_top() {
    step top-function signoff run signoff/ntd_top.toml -j 4 --only lock,design,bench,mutants,coverage --out build/ci/signoff-top
}
function_checks &
lane_job=$!
function_checks_top &
top_job=$!

step model python3 -m unittest discover -s tests -p 'test_*.py'
step lane-place make lane-ci LANE_THREADS=6 LANE_CPUS=0-5
step lane-floorplan env FLOORPLAN_DB=build/ntd_lane/ci/3_place.odb FLOORPLAN_TARGETS=flow/ntd_lane/targets.tcl \
    openroad -exit -no_init scripts/check_floorplan.tcl
# the check must reject a bad input for the reasons planted in it, not by crashing
step lane-floorplan-bad bash -c 'out=$(FLOORPLAN_DB=build/ntd_lane/ci/3_place.odb FLOORPLAN_TARGETS=tests/cases/floorplan_bad_targets.tcl openroad -exit -no_init scripts/check_floorplan.tcl 2>&1); status=$?; echo "$out" | grep -E "^FAIL|FLOORPLAN"; ((status != 0)) && echo "$out" | grep -q "^FAIL  pins/sides" && echo "$out" | grep -q "^FAIL  bands/64.0-70.0/blocked" && echo "$out" | grep -q "^FAIL  outline/side" && echo "$out" | grep -q "^FAIL  scan_chain_3" && echo "$out" | grep -q "^FAIL  scan_chain_4"'
step lane-early signoff run signoff/ntd_lane.toml -j 6 --early build/ntd_lane/ci/3_place.odb --out build/ci/early-lane
step lane-abstract make lane-abstract LANE_VARIANT=ci ABSTRACT_STAGE=3_place LANE_THREADS=6 LANE_CPUS=0-5
step top-synth make top-synth LANE_VIEWS=build/ntd_lane/ci TOP_THREADS=6 TOP_CPUS=0-5
step top-early signoff run signoff/ntd_top.toml -j 6 -D lane_views=build/ntd_lane/ci -D top_dir=build/ntd_top/results --early build/ntd_top/results/1_2_yosys.v --out build/ci/early-top

wait $lane_job $top_job

passed=0
failed=0
for status in build/ci/*.status; do
    name=$(basename "$status" .status)
    read -r verdict seconds <"$status"
    if [[ $verdict == pass ]]; then
        passed=$((passed + 1))
        echo "pass  $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($seconds s), last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log" | sed 's/^/      | /'
    fi
done
expected=10
if ((passed + failed != expected)); then
    echo "FAIL  $((passed + failed)) verdicts for $expected steps"
    failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
((failed == 0))
