#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -n 3 "build/ci/$name.log"
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 40 "build/ci/$name.log"
        echo "--- $name FAILED"
    fi
}

# A signoff run with --only ends in SIGNOFF PARTIAL when everything it ran
# passed; exit code 0 alone is not enough, since OPEN also exits 0.
signoff_partial() {
    local log
    log=$(mktemp)
    "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -q '^SIGNOFF PARTIAL'
}

# FUNCTION
step lock signoff lock
step bench signoff_partial signoff run signoff/renamer.toml -j 8 --only lock,design,bench --out build/signoff/ci_bench
step coverage signoff_partial signoff run signoff/renamer.toml -j 8 --only coverage --out build/signoff/ci_coverage
step mutants signoff_partial signoff run signoff/renamer.toml -j 8 --only mutants --out build/signoff/ci_mutants
step unit bash tests/unit/run.sh
step reset_paths python3 scripts/check_reset_paths.py
step reset_paths_faults bash tests/reset/reset_paths_damaged.sh

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow
step early signoff_partial signoff run signoff/renamer.toml -j 8 --early build/renamer/3_place.odb --out build/signoff/ci_early
step floorplan make check-floorplan
step scan bash tests/scan/shift_sim.sh build/renamer/3_place.odb
step spares make --no-print-directory check-spares FIGURES_DB=build/renamer/3_place.odb

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
