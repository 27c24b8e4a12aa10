#!/usr/bin/env bash
# Gate-level simulation hook: LIBRARIES SOURCES INCLUDE_DIR TOP SEED [PLUSARGS...]
# Cell models are libraries, never tops, and run with their timing off; every run is four-state.
set -euo pipefail
libraries=$1
sources=$2
include_dir=$3
top=$4
seed=$5
shift 5

list=$(mktemp)
trap 'rm -f "$list"' EXIT
{
    echo "--timescale 1ns/1ps"
    echo "-nospecify"
    echo "+incdir+$include_dir"
    sed 's/^/-v /' "$libraries"
    cat "$sources"
} > "$list"
poppy sim -f "$list" --top "$top" --seed "$seed" --threads "${SIM_THREADS:-4}" "$@"
