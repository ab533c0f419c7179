#!/usr/bin/env bash
# Runs after the whole sign-off, on the final database and netlist.
set -uo pipefail
cd "$(dirname "$0")/.."
results=${CHECK_RESULTS:-build/renamer}
placed=${CHECK_PLACED:-$results/3_place.odb}
sources=${CHECK_SOURCES:-.}
logs=${CHECK_LOGS:-build/project_checks}
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" >"$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        grep -E '^(PASS|FAIL)' "$logs/$name.log" | tail -n 6
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 30 "$logs/$name.log"
        echo "--- $name FAILED"
    fi
}

# CELLS ON EVERY NETLIST AND THE ROUTED DATABASE
step cells python3 scripts/cell_list.py check build/cell_list \
    $results/1_synth.v $placed $results/6_final.v $results/6_final.odb
step slvt python3 scripts/cell_list.py slvt build/cell_list $results/6_final.odb

# OUTLINE, UTILIZATION, MACROS, PINS, LAYERS AND CHAINS
step floorplan make --no-print-directory check-floorplan CHECK_DB=$results/6_final.odb

# SPARE CELLS, CLOCK RULES, HOLD BUFFERS AND SCAN HOPS
step clock_rules python3 scripts/check_clock_rules.py $results/6_final.def
step spares env DESIGN_DB=$results/6_final.odb \
    openroad -threads 1 -no_init -no_splash -exit scripts/check_spares.tcl
step hold_buffers env DESIGN_DB=$results/6_final.odb \
    openroad -threads 1 -no_init -no_splash -exit scripts/check_hold_buffers.tcl
step scan_hops env DESIGN_DB=$results/6_final.odb DESIGN_SPEF=$results/6_final.spef REPORTS_DIR=$logs \
    timeout 1800 openroad -threads 4 -no_init -no_splash -exit scripts/check_scan_hops.tcl

# SIMULATIONS
step scan bash tests/scan/shift_sim.sh $results/6_final.odb
step reset_x bash $sources/tests/sim/reset_x.sh
step reset_paths python3 $sources/scripts/check_reset_paths.py
step unit bash $sources/tests/unit/run.sh
step params bash $sources/tests/sim/run_params.sh

echo "failed project checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
