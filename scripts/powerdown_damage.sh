#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist of the top}
out=${2:?output folder}
tile_netlist=${3:?netlist of the tile}

for file in "$netlist" "$tile_netlist"; do
    if [ ! -s "$file" ]; then
        echo "powerdown-damage: no netlist at $file" >&2
        exit 1
    fi
done
mkdir -p "$out"

# DAMAGED COPIES
# A copy of the top runs with RTL tiles, and a copy of the tile runs eight times under the top's netlist. Each
# copy runs only the simulation that holds the check it targets, and must fail it on that check's error. The
# undamaged netlists are not run here, since the power-down simulations of the release already run them.
passed=0
failed=0
start=$SECONDS

damage() {
    local name=$1
    local level=$2
    local run=$3
    local error=$4
    local pattern=$5
    local replacement=$6
    local copy=$out/$name
    local begin=$SECONDS
    local source=$netlist
    local arguments=("$copy/netlist.v" "$copy/sim")
    if [ "$level" = tile ]; then
        source=$tile_netlist
        arguments=("$netlist" "$copy/sim" "$copy/netlist.v")
    fi
    rm -rf "$copy"
    mkdir -p "$copy"
    if ! python3 tests/checks/damage.py "$source" "$copy/netlist.v" "$pattern" "$replacement" --once \
        > "$copy/damage.log" 2>&1; then
        failed=$((failed + 1))
        echo "FAIL  $name  (copy not made)"
        sed 's/^/      /' "$copy/damage.log"
        return
    fi

    local status=0
    POWERDOWN_RUNS=$run timeout 900 scripts/powerdown_sim.sh "${arguments[@]}" > "$copy/sim.log" 2>&1 || status=$?
    local found
    found=$(grep -m1 -E "^ERROR [0-9.]+ ns cycle [0-9]+: $error\$" "$copy/sim/$run.log" 2>/dev/null || true)
    if [ $status -ne 0 ] && [ $status -ne 124 ] && [ -n "$found" ]; then
        passed=$((passed + 1))
        echo "PASS  $name  ($run fails as it must, exit $status)  $((SECONDS - begin)) s"
        diff "$source" "$copy/netlist.v" | grep '^[<>]' | sed 's/^/      /' || true
        echo "      $found"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  (exit $status, no '$error' in $run.log)  $((SECONDS - begin)) s"
        tail -20 "$copy/sim.log" | sed 's/^/      /'
    fi
}

flag='\\u_apb_regs\.supply_fault_q\$\w*\s+\([^;]*?'

# Flag never set
damage set_lost top supply_fault \
    'supply fault: PWR_STATUS read 0x00000100, expected 0x00000300' \
    "(${flag})\.D\([^)]*\)" "\1.D(1'b0)"

# Clear taken from write data bit 8
damage clear_bit8 top supply_fault \
    'write of 0xfffffdff to PWR_STATUS: read 0x00000033 after it, expected 0x00000233' \
    '(\.\w+\()apb_pwdata\[9\]\)' '\1apb_pwdata[8])'

# Reset from rst_n instead of apb_rst_n
damage reset_rst_n top supply_fault \
    'apb_rst_n alone: PWR_STATUS 0x00000233 before the pulse and 0x00000233 after, expected 0x00000233 and 0x00000033' \
    "(${flag}\.RESETN\()[^)]*" '\1rst_n'

# Live table gate without the reset term
# The gate's enable is rebuilt from the copy strobe alone, through an inverter where the strobe's register has
# only an inverted output. The live table then misses its initial row at every reset and keeps the unknown state
# of the power-down until the first copy.
copy_register=$(perl -0777 -ne 'print "$1 $2" if /\\u_tracker\.table_copy_q\$\w*\s+\([^;]*?\.(QN?)\(([^)]*)\)/' \
    "$tile_netlist")
copy_net=${copy_register#* }
copy_net=${copy_net//\\/\\\\}
live_gate='(ICG\w*\s+\\u_table\.u_gate_live\.u_icg\s+\([^;]*?\.ENA\()[^)]*'
live_enable="\1$copy_net"
if [ "${copy_register%% *}" = QN ]; then
    inverter="INVx1_ASAP7_75t_R live_enable_inverter (.A($copy_net), .Y(live_enable_damaged))"
    live_enable="wire live_enable_damaged;\n $inverter;\n \1live_enable_damaged"
fi
if [ -n "$copy_register" ]; then
    damage live_reset_lost tile powerdown \
        'fec_llr differs from line [0-9]+ of the segment: valid 1, [0-9]+ of 1600 bits' \
        "$live_gate" "$live_enable"
else
    failed=$((failed + 1))
    echo "FAIL  live_reset_lost  (copy not made: no u_tracker.table_copy_q with a Q or QN net in $tile_netlist)"
fi

echo "power-down damage of $netlist and $tile_netlist, $((SECONDS - start)) s"
echo "powerdown-damage: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
