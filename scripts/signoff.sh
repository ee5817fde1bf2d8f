#!/usr/bin/env bash
# rebuilds both levels to GDS, runs the sign-off command on each and then the
# project's own checks, reporting every step; fails unless all of them pass
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
threads=${SIGNOFF_THREADS:-8}
cpus=${SIGNOFF_CPUS:-0-$((threads - 1))}
mkdir -p build/release
rm -f build/release/*.status

step() {
    local name=$1
    shift
    local log=build/release/$name.log
    local start=$SECONDS
    echo "== start $name: $*"
    if "$@" >"$log" 2>&1; then
        echo "pass $((SECONDS - start))" >"build/release/$name.status"
    else
        echo "fail $((SECONDS - start))" >"build/release/$name.status"
    fi
    echo "== end $name: $(cat "build/release/$name.status")"
}

# a sign-off run passes here only with the verdict SIGNOFF PASS
signoff_level() {
    local config=$1
    shift
    signoff run "$config" -j "$threads" "$@" | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'
}

# lane, its ECO and its views, then the top and its ECO on them
step lane-flow make lane-final LANE_VARIANT=base LANE_THREADS="$threads" LANE_CPUS="$cpus"
step lane-eco make lane-eco LANE_ECO_SOURCE=base LANE_ECO_VARIANT=eco LANE_THREADS="$threads" LANE_CPUS="$cpus"
step lane-views make lane-abstract LANE_VARIANT=eco LANE_THREADS="$threads" LANE_CPUS="$cpus"
step lane-signoff signoff_level signoff/ntd_lane.toml
step top-flow make top-final LANE_VIEWS=build/ntd_lane/eco TOP_THREADS="$threads" TOP_CPUS="$cpus"
step top-eco make top-eco LANE_VIEWS=build/ntd_lane/eco TOP_THREADS="$threads" TOP_CPUS="$cpus"
step top-eco2 make top-eco2 LANE_VIEWS=build/ntd_lane/eco TOP_THREADS="$threads" TOP_CPUS="$cpus"
step top-eco3 make top-eco3 LANE_VIEWS=build/ntd_lane/eco TOP_THREADS="$threads" TOP_CPUS="$cpus"
step top-eco4 make top-eco4 LANE_VIEWS=build/ntd_lane/eco TOP_THREADS="$threads" TOP_CPUS="$cpus"
step top-eco5 make top-eco5 LANE_VIEWS=build/ntd_lane/eco TOP_THREADS="$threads" TOP_CPUS="$cpus"
step top-eco7 make top-eco7 LANE_VIEWS=build/ntd_lane/eco TOP_THREADS="$threads" TOP_CPUS="$cpus"
step top-eco8 make top-eco8 LANE_VIEWS=build/ntd_lane/eco TOP_THREADS="$threads" TOP_CPUS="$cpus"
step top-signoff signoff_level signoff/ntd_top.toml

# own checks
for check in scan-lane scan-top scan-bad check-flat-timing check-flat-timing-bad check-clocks \
    check-clocks-bad check-floorplan-targets check-floorplan-targets-bad check-four-state \
    check-four-state-bad check-ir-lane check-ir-top check-ir-bad; do
    step "$check" make --no-print-directory "$check"
done

passed=0
failed=0
for status in build/release/*.status; do
    name=$(basename "$status" .status)
    read -r verdict seconds <"$status"
    if [[ $verdict == pass ]]; then
        passed=$((passed + 1))
        echo "pass  $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($seconds s), last lines of build/release/$name.log:"
        tail -15 "build/release/$name.log" | sed 's/^/      | /'
    fi
done
echo "$passed passed, $failed failed"
((failed == 0))
