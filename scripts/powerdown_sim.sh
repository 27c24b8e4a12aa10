#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist of the top}
out=${2:-build/powerdown}
tile_netlist=${3:-}
seed=${SEED:-1}
sim_gate=${SIM_GATE:-tools/sim_gate.sh}
register_record=${REGISTER_RECORD:-tools/register_record.sh}
kit_verilog=${KIT_VERILOG:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell}
runs=${POWERDOWN_RUNS:-powerdown supply_fault clamps_open}

for name in $runs; do
    case $name in
        powerdown | supply_fault | clamps_open) ;;
        *)
            echo "powerdown: no run named $name" >&2
            exit 1
            ;;
    esac
done

for file in "$netlist" ${tile_netlist:+"$tile_netlist"}; do
    if [ ! -s "$file" ]; then
        echo "powerdown: no netlist at $file" >&2
        exit 1
    fi
done
hooks=("$sim_gate")
[ -n "$tile_netlist" ] || hooks+=("$register_record")
for hook in "${hooks[@]}"; do
    if [ ! -x "$hook" ]; then
        echo "powerdown: no hook at $hook" >&2
        exit 1
    fi
done
mkdir -p "$out"

# REFERENCES AND SOURCES
# With a tile netlist the whole cluster runs as laid out, and the segment after power-up spans three tracking
# windows, so that two table rewrites reach the compared LLRs. With RTL tiles both segments are short.
if [ -n "$tile_netlist" ]; then
    python3 scripts/powerdown_refs.py "$netlist" "$kit_verilog" "$out" --tile-netlist "$tile_netlist"
    printf '%s\n' "$netlist" "$tile_netlist" > "$out/sources.txt"
    segments=(+before=short +after=workload)
else
    rtl_files=(rtl/sdm_pkg.sv rtl/sdm_slice.sv rtl/sdm_metric_table.sv rtl/sdm_pair.sv rtl/sdm_tracker.sv
        rtl/sdm_clock_gate.sv rtl/sdm_tile.sv)
    "$register_record" "$out/tile_registers.tsv" sdm_tile "${rtl_files[@]}" > "$out/register_record.log" 2>&1 \
        || { tail -20 "$out/register_record.log"; exit 1; }
    python3 scripts/powerdown_refs.py "$netlist" "$kit_verilog" "$out" --tile-rtl rtl \
        --register-record "$out/tile_registers.tsv"
    printf '%s\n' "${rtl_files[@]}" "$netlist" > "$out/sources.txt"
    segments=(+before=short +after=short)
fi
printf '%s\n' tb/sdm_apb_bfm.sv tests/powerdown/sdm_powerdown_tb.sv >> "$out/sources.txt"

# RUNS
# The open-clamp run is the bad input: it must fail, or the checks are blind.
passed=0
failed=0
start=$SECONDS

run() {
    local name=$1
    local expect=$2
    shift 2
    case " $runs " in
        *" $name "*) ;;
        *) return 0 ;;
    esac
    local log=$out/$name.log
    local begin=$SECONDS
    local status=0
    "$sim_gate" "$out/libraries.txt" "$out/sources.txt" "$out" sdm_powerdown_tb "$seed" "${segments[@]}" "$@" \
        > "$log" 2>&1 || status=$?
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
        grep -E '^(CHECK|BAD INPUT)' "$log" || true
        awk '/^ERROR [0-9]/ { kind = $0; sub(/^ERROR [^:]*: /, "", kind); sub(/ (at|of|from) .*/, "", kind);
                        if (!(kind in seen) && shown < 6) { seen[kind] = 1; shown++; print } }' "$log"
    } | sed 's/^/      /'
}

run powerdown pass +variant=powerdown
run supply_fault pass +variant=fault
run clamps_open fail +variant=powerdown +clamps_open

echo "power-down simulation of $netlist${tile_netlist:+ with $tile_netlist}, seed $seed, $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
