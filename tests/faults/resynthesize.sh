#!/bin/bash
# Synthesis of the planted RTL, linked without layout
set -euo pipefail

RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')
export RTL_FILES RTL_INCLUDES
logs=build/flow/logs
mkdir -p "$logs" build/flow/reports

# Run a step, with its log tail on failure
step() {
    local name=$1
    shift
    echo "resynthesize: $name, log in $logs/fault_$name.log"
    if ! "$@" > "$logs/fault_$name.log" 2>&1; then
        tail -n 20 "$logs/fault_$name.log"
        echo "resynthesize: $name FAILED"
        exit 1
    fi
}

step synth yosys -c flow/synth.tcl
step netlist yosys -c flow/connect_scan_enable.tcl
step database openroad -no_init -exit tests/faults/netlist_db.tcl
grep "^netlist database:" "$logs/fault_database.log"
