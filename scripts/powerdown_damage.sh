#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist of the top}
out=${2:?output folder}

if [ ! -s "$netlist" ]; then
    echo "powerdown-damage: no netlist at $netlist" >&2
    exit 1
fi
mkdir -p "$out"

# DAMAGED COPIES
# Each copy moves one pin of the supply_fault logic and must fail the fault run on the error of the check that it
# targets. The undamaged netlist is not run here, since the power-down simulation of the release already runs it.
passed=0
failed=0
start=$SECONDS

damage() {
    local name=$1
    local run=$2
    local error=$3
    local pattern=$4
    local replacement=$5
    local copy=$out/$name
    local begin=$SECONDS
    rm -rf "$copy"
    mkdir -p "$copy"
    if ! python3 tests/checks/damage.py "$netlist" "$copy/netlist.v" "$pattern" "$replacement" --once \
        > "$copy/damage.log" 2>&1; then
        failed=$((failed + 1))
        echo "FAIL  $name  (copy not made)"
        sed 's/^/      /' "$copy/damage.log"
        return
    fi

    local status=0
    timeout 900 scripts/powerdown_sim.sh "$copy/netlist.v" "$copy/sim" > "$copy/sim.log" 2>&1 || status=$?
    local found
    found=$(grep -m1 -E "^ERROR [0-9.]+ ns cycle [0-9]+: $error\$" "$copy/sim/$run.log" 2>/dev/null || true)
    if [ $status -ne 0 ] && [ $status -ne 124 ] && [ -n "$found" ]; then
        passed=$((passed + 1))
        echo "PASS  $name  ($run fails as it must, exit $status)  $((SECONDS - begin)) s"
        diff "$netlist" "$copy/netlist.v" | grep '^[<>]' | sed 's/^/      /' || true
        echo "      $found"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  (exit $status, no '$error' in $run.log)  $((SECONDS - begin)) s"
        tail -20 "$copy/sim.log" | sed 's/^/      /'
    fi
}

flag='\\u_apb_regs\.supply_fault_q\$\w*\s+\([^;]*?'

# Flag never set
damage set_lost supply_fault \
    'supply fault: PWR_STATUS read 0x00000100, expected 0x00000300' \
    "(${flag})\.D\([^)]*\)" "\1.D(1'b0)"

# Clear taken from write data bit 8
damage clear_bit8 supply_fault \
    'write of 0xfffffdff to PWR_STATUS: read 0x00000033 after it, expected 0x00000233' \
    '(\.\w+\()apb_pwdata\[9\]\)' '\1apb_pwdata[8])'

# Reset from rst_n instead of apb_rst_n
damage reset_rst_n supply_fault \
    'apb_rst_n alone: PWR_STATUS 0x00000233 before the pulse and 0x00000233 after, expected 0x00000233 and 0x00000033' \
    "(${flag}\.RESETN\()[^)]*" '\1rst_n'

echo "power-down damage of $netlist, $((SECONDS - start)) s"
echo "powerdown-damage: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
