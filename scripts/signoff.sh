#!/usr/bin/env bash
# rebuilds both levels to GDS, runs the sign-off command on each and then the
# project's own checks, reporting every step; fails unless all of them pass
#
# A run that is stopped can be taken up again: a step that passed is skipped when its
# key is the one it passed on and the work tree has no change, and every other step
# runs again. The key of a sign-off step or an own check is the checkout's tree (git's
# hash of every committed file). A build step reads no record, document, testbench,
# test input, model, sign-off configuration or own check, nor this script, so its key
# is the hash of its command, of the key of the build step before it, and of the
# committed files without runs/, doc/, README.md, tb/, tests/, model/, signoff/,
# designs/, checks/ (but for the make files there, which the Makefile includes) and
# scripts/signoff.sh. The lane's build steps also leave out the top's own RTL, flow
# settings and constraints, which they never read. Stages added after the top's
# threshold swaps keep their make files and scripts in flow/ntd_top/stages/, which no
# earlier step reads, so that a change there runs only those stages again. The log of
# each step is build/release/NAME.log, its result NAME.status and its key NAME.tree.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
# Thread counts are pinned, since the detailed router repeats a result only at the
# same count. The lane runs alone on 12, the top's flow on 11 beside the lane's
# sign-off on 4, and the top's rebuild stages on 14 once that sign-off is over.
lane_threads=${SIGNOFF_LANE_THREADS:-12}
lane_cpus=${SIGNOFF_LANE_CPUS:-0-11}
top_threads=${SIGNOFF_TOP_THREADS:-11}
top_cpus=${SIGNOFF_TOP_CPUS:-0-10}
rebuild_threads=${SIGNOFF_REBUILD_THREADS:-14}
rebuild_cpus=${SIGNOFF_REBUILD_CPUS:-0-13}
check_threads=${SIGNOFF_CHECK_THREADS:-4}
check_cpus=${SIGNOFF_CHECK_CPUS:-11-14}
# the top's sign-off alone
signoff_threads=${SIGNOFF_THREADS:-12}
signoff_cpus=${SIGNOFF_CPUS:-0-11}
mkdir -p build/release

tree=$(git rev-parse 'HEAD^{tree}' 2>/dev/null) || tree=
if [[ -z $tree || -n $(git status --porcelain 2>/dev/null) ]]; then
    echo "== the work tree differs from a commit or is no git checkout: every step runs"
    tree=none-$$-$(date +%s)
    lane_files=$tree
    top_files=$tree
    stage_files=$tree
else
    build_files=$(git ls-tree -r HEAD |
        grep -v -P '\t(runs/|doc/|README\.md$|tb/|tests/|model/|signoff/|designs/|scripts/signoff\.sh$|checks/(?!.*\.mk$))')
    lane_files=$(grep -v -P '\t(flow/ntd_top/|constraints/ntd_top_|rtl/(?!ntd_lane|ntd_weight_memory\.v$))' <<<"$build_files" |
        git hash-object --stdin)
    top_files=$(grep -v -P '\tflow/ntd_top/stages/' <<<"$build_files" | git hash-object --stdin)
    stage_files=$(grep -P '\tflow/ntd_top/stages/' <<<"$build_files" | git hash-object --stdin)
    echo "== tree $tree, lane's files $lane_files, top's $top_files, later stages' $stage_files (commit $(git rev-parse --short HEAD))"
fi
steps=()
# the build step that failed, after which no build step runs
broken=

# step KEY NAME COMMAND...
step() {
    local key=$1 name=$2
    shift 2
    local log=build/release/$name.log
    local status=build/release/$name.status
    local start=$SECONDS
    steps+=("$name")
    if [[ -f $status && -f build/release/$name.tree && $(<"build/release/$name.tree") == "$key" &&
        $(<"$status") == pass* ]]; then
        echo "== skip $name: passed with this key ($(<"$status") s)"
        return
    fi
    rm -f "$status" "build/release/$name.tree"
    echo "== start $name $(date -u +%FT%TZ): $*"
    if [[ -n $broken ]]; then
        echo "not run: $broken failed, and this step builds on it" >"$log"
        echo "fail 0" >"$status"
    elif "$@" >"$log" 2>&1; then
        echo "pass $((SECONDS - start))" >"$status"
    else
        echo "fail $((SECONDS - start))" >"$status"
    fi
    echo "$key" >"build/release/$name.tree"
    echo "== end $name $(date -u +%FT%TZ): $(cat "$status")"
}

# a step that the steps after it build on, keyed on its files, its command and the
# build step before it
# build_step FILES NAME COMMAND...
previous_build=
build_step() {
    local files=$1 name=$2
    shift 2
    local key
    key=$(git hash-object --stdin <<<"$files $previous_build $*")
    step "$key" "$name" "$@"
    previous_build=$key
    [[ $(<"build/release/$name.status") == pass* ]] || broken=${broken:-$name}
}

# a sign-off run passes here only with the verdict SIGNOFF PASS; it runs with the
# release bars, under which no item may stand open, so that a pass here is the release
signoff_level() {
    local config=$1 threads=$2 cpus=$3
    shift 3
    taskset -c "$cpus" signoff run "$config" --release -j "$threads" "$@" | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'
}

# lane, its ECO, its threshold swaps and its views, then the top and its ECO chain on them, with the lane's
# sign-off beside the top's flow and chain
lane="LANE_THREADS=$lane_threads LANE_CPUS=$lane_cpus"
top="LANE_VIEWS=build/ntd_lane/vt TOP_THREADS=$top_threads TOP_CPUS=$top_cpus"
rebuild="LANE_VIEWS=build/ntd_lane/vt TOP_THREADS=$rebuild_threads TOP_CPUS=$rebuild_cpus"
build_step "$lane_files" lane-flow make lane-final LANE_VARIANT=base $lane
build_step "$lane_files" lane-eco make lane-eco LANE_ECO_SOURCE=base LANE_ECO_VARIANT=eco $lane
build_step "$lane_files" lane-vt make lane-vt LANE_VT_SOURCE=eco LANE_VT_VARIANT=vt $lane
build_step "$lane_files" lane-views make lane-abstract LANE_VARIANT=vt $lane
step "$tree" lane-signoff signoff_level signoff/ntd_lane.toml "$check_threads" "$check_cpus" &
lane_signoff=$!
build_step "$top_files" top-flow make top-route-first-pass $top
build_step "$top_files" top-rebuild1 make top-rebuild1 $rebuild
build_step "$top_files" top-rebuild2 make top-rebuild2 $rebuild
build_step "$top_files" top-rebuild3 make top-rebuild3 $rebuild
build_step "$stage_files" top-close make top-close $rebuild
# the top's sign-off reads the lane's (levels) and so waits for it
wait $lane_signoff
steps+=(lane-signoff)
step "$tree" top-signoff signoff_level signoff/ntd_top.toml "$signoff_threads" "$signoff_cpus"

# own checks
for check in scan-lane scan-top scan-bad check-flat-timing check-flat-timing-bad check-clocks \
    check-clocks-bad check-floorplan-targets check-floorplan-targets-bad check-four-state \
    check-four-state-bad check-ir-lane check-ir-top check-ir-bad; do
    step "$tree" "$check" make --no-print-directory "$check"
done

passed=0
failed=0
for name in "${steps[@]}"; do
    status=build/release/$name.status
    verdict=missing seconds=0
    [[ -f $status ]] && read -r verdict seconds <"$status"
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
