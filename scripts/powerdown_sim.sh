#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist of the top}
out=${2:-build/powerdown}
seed=${SEED:-1}
sim_gate=${SIM_GATE:-tools/sim_gate.sh}
kit_verilog=${KIT_VERILOG:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell}

if [ ! -s "$netlist" ]; then
    echo "powerdown: no netlist at $netlist" >&2
    exit 1
fi
if [ ! -x "$sim_gate" ]; then
    echo "powerdown: no simulator hook at $sim_gate" >&2
    exit 1
fi

# REFERENCES FROM THE NETLIST
mkdir -p "$out"
python3 scripts/powerdown_refs.py "$netlist" "$kit_verilog" rtl "$out"

# SOURCES
# The top as laid out, the tiles as RTL.
{
    for unit in sdm_pkg sdm_slice sdm_metric_table sdm_pair sdm_tracker sdm_tile; do
        echo "rtl/$unit.sv"
    done
    echo "$netlist"
    echo tb/sdm_apb_bfm.sv
    echo tests/powerdown/sdm_powerdown_tb.sv
} > "$out/sources.txt"

# RUNS
# The open-clamp run is the bad input: it must fail, or the checks are blind.
passed=0
failed=0
start=$SECONDS

run() {
    local name=$1
    local expect=$2
    shift 2
    local log=$out/$name.log
    local begin=$SECONDS
    local status=0
    "$sim_gate" "$out/libraries.txt" "$out/sources.txt" "$out" sdm_powerdown_tb "$seed" "$@" > "$log" 2>&1 \
        || status=$?
    local verdict=none
    grep -q '^POWERDOWN PASS' "$log" && verdict=pass
    grep -q '^POWERDOWN FAIL' "$log" && verdict=fail
    if { [ "$expect" = pass ] && [ $status -eq 0 ] && [ $verdict = pass ]; } \
        || { [ "$expect" = fail ] && [ $status -ne 0 ] && [ $verdict = fail ]; }; then
        passed=$((passed + 1))
        echo "PASS  $name  (expected $expect, exit $status)  $((SECONDS - begin)) s"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  (expected $expect, exit $status, bench said $verdict)  $((SECONDS - begin)) s"
        tail -20 "$log"
    fi
    # Checks, then the first error of each kind
    {
        grep -E '^(CHECK|BAD INPUT)' "$log"
        awk '/^ERROR [0-9]/ { kind = $0; sub(/^ERROR [^:]*: /, "", kind); sub(/ (at|of|from) .*/, "", kind);
                        if (!(kind in seen) && shown < 6) { seen[kind] = 1; shown++; print } }' "$log"
    } | sed 's/^/      /'
}

run powerdown pass +variant=powerdown
run supply_fault pass +variant=fault
run clamps_open fail +variant=powerdown +clamps_open

echo "power-down simulation of $netlist, seed $seed, $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
