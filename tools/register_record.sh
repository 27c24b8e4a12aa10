#!/usr/bin/env bash
# Register record hook: RECORD TOP SOURCES...
# A quick synthesis that keeps the hierarchy and every register names each register bit of the RTL by its source.
set -euo pipefail
record=$1
top=$2
shift 2

gatesyn -e "source flow/lib/kit.tcl" \
    "set_thread_count ${SYNTH_THREADS:-4}" \
    "read_liberty [kit_libs slow RVT]" \
    "set_register_policy keep" \
    "set_keep_registers" \
    "set_keep_hierarchy -all" \
    "read_rtl -top $top {$*}" \
    "synthesize -effort 0" \
    "write_register_record -declared $record"
test -s "$record"
