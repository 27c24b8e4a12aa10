#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci || exit 1

# Job control gives every background job a process group of its own, so that a stopped run can end each job
# together with its tools.
set -m

# STEPS
# The count reads one result file for each step named here, and a step without one (crashed, stopped or never
# started) counts as failed.
STEPS=(model design-cluster design-tile-113gbd design-tile function-cluster-113gbd flow-tile early-tile-113gbd
    early-tile floorplan synth-cluster early-cluster-113gbd early-cluster)

step() {
    local name=$1
    shift
    local start=$SECONDS
    local verdict=FAIL
    "$@" > "build/ci/$name.log" 2>&1 < /dev/null && verdict=PASS
    echo "$verdict $((SECONDS - start))" > "build/ci/$name.result"
    printf '%-4s  %-24s %4d s\n' "$verdict" "$name" $((SECONDS - start))
}

# A step that needs another runs once that one has passed, and fails without running otherwise.
after() {
    local needed=$1
    local name=$2
    shift
    if grep -q '^PASS' "build/ci/$needed.result" 2> /dev/null; then
        step "$@"
    else
        echo "not run, $needed failed" > "build/ci/$name.log"
        echo FAIL > "build/ci/$name.result"
        printf '%-4s  %-24s not run, %s failed\n' FAIL "$name" "$needed"
    fi
}

# SIGNOFF VERDICT
# An --only or --early run ends on SIGNOFF PARTIAL (or OPEN, with listed items) when nothing else failed. The
# verdict is the last line of the step's log.
signoff_step() {
    local name=$1
    shift
    signoff run "$@" --out "build/ci/$name" || return 1
    tail -1 "build/ci/$name.log" | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'
}

report() {
    local passed=0
    local failed=0
    local name verdict seconds
    echo
    for name in "${STEPS[@]}"; do
        verdict=
        seconds=
        [ -s "build/ci/$name.result" ] && read -r verdict seconds < "build/ci/$name.result"
        if [ "$verdict" = PASS ]; then
            passed=$((passed + 1))
            continue
        fi
        failed=$((failed + 1))
        if [ -n "$verdict" ]; then
            echo "FAIL  $name${seconds:+  $seconds s}"
        else
            echo "FAIL  $name  without a result: stopped, crashed or never started"
        fi
        [ -f "build/ci/$name.log" ] && tail -25 "build/ci/$name.log"
        echo
    done
    echo "CI took $((SECONDS / 60)) min $((SECONDS % 60)) s"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

# A stopped run ends every job's process group, then counts.
stop() {
    trap '' INT TERM
    local job
    for job in $(jobs -p); do
        kill -TERM -- "-$job" 2> /dev/null
    done
    wait
    report
    exit 1
}
trap stop INT TERM

# THREADS
# Pinned so that the jobs hold about 15 together: the function checks 6, since they take longest, the tile's flow 4
# and then its two early runs 2 each beside the floorplan check, the top's synthesis 4 and then its two early runs
# 2 each, and the model and design checks 1.

# MODEL AND DESIGN CHECKS
# RTL and testbench are shared by the four configurations, so each gets its lock and design checks here, and the
# bench, coverage and mutants run once, on the top at the faster grade.
{
    step model python3 -m pytest -q model
    step design-cluster signoff_step design-cluster signoff/sdm_cluster.toml --only lock,design -j 1
    step design-tile-113gbd signoff_step design-tile-113gbd signoff/sdm_tile_113gbd.toml --only lock,design -j 1
    step design-tile signoff_step design-tile signoff/sdm_tile.toml --only lock,design -j 1
} &

# FUNCTION
step function-cluster-113gbd signoff_step function-cluster-113gbd signoff/sdm_cluster_113gbd.toml \
    --only lock,design,bench,coverage,mutants -j 6 &

# TILE THROUGH PLACEMENT, PROVED AGAINST THE RTL
# Early sign-off and the floorplan targets read the placed tile once the whole flow has passed. The floorplan
# check is a make call, and two make calls on one level at once would both rewrite its stages' fingerprints.
{
    step flow-tile make ci-tile THREADS=4
    after flow-tile early-tile-113gbd signoff_step early-tile-113gbd signoff/sdm_tile_113gbd.toml \
        --early build/sdm_tile/3_place.def -j 2 &
    after flow-tile early-tile signoff_step early-tile signoff/sdm_tile.toml \
        --early build/sdm_tile/3_place.def -j 2 &
    after flow-tile floorplan make check-floorplan &
    wait
} &

# TOP SYNTHESIS
{
    step synth-cluster make synth-sdm_cluster THREADS=4
    after synth-cluster early-cluster-113gbd signoff_step early-cluster-113gbd signoff/sdm_cluster_113gbd.toml \
        --early build/sdm_cluster/1_synth.v -j 2 &
    after synth-cluster early-cluster signoff_step early-cluster signoff/sdm_cluster.toml \
        --early build/sdm_cluster/1_synth.v -j 2 &
    wait
} &

wait
trap - INT TERM
report
