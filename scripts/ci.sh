#!/usr/bin/env bash
# Continuous integration: function checks, the tile placed and proved, early sign-off of both levels and the
# floorplan targets. Prints one closing line 'N passed, N failed'.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  $((SECONDS - start)) s"
        tail -25 "$log"
    fi
}

# SIGNOFF VERDICT
# An --only or --early run ends on SIGNOFF PARTIAL (or OPEN, with listed items) when nothing else failed.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log.out" 2>&1
    local status=$?
    cat "$log.out"
    [ $status -eq 0 ] && tail -1 "$log.out" | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'
}

# MODEL
step model python3 -m pytest -q model

# FUNCTION
# The released top's function is that of the change's configuration, which reads rtl/ and tb/ as they stand. The
# base's configuration names release 1.1's sources, which make gives back from the change's patch.
function_cluster() {
    local config
    config=$(make -s print-eco-signoff) && make "$config" \
        && signoff_step build/ci/function-cluster "$config" --only lock,design,bench,coverage,mutants -j "$THREADS" \
            --out build/ci/signoff-cluster
}

step function-cluster function_cluster
step function-tile signoff_step build/ci/function-tile signoff/sdm_tile.toml \
    --only lock,design -j "$THREADS" --out build/ci/signoff-tile

# TILE THROUGH PLACEMENT, PROVED AGAINST THE RTL
step flow-tile make ci-tile THREADS="$THREADS"

# TOP SYNTHESIS
step synth-cluster make synth-sdm_cluster THREADS="$THREADS"

# EARLY SIGN-OFF
step early-tile signoff_step build/ci/early-tile signoff/sdm_tile.toml \
    --early build/sdm_tile/3_place.def -j "$THREADS" --out build/ci/early-tile
step early-cluster signoff_step build/ci/early-cluster signoff/sdm_cluster.toml \
    --early build/sdm_cluster/1_synth.v -j "$THREADS" --out build/ci/early-cluster

# FLOORPLAN AND SCAN TARGETS
step floorplan make check-floorplan THREADS="$THREADS"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
