#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : landing checks, one line per step and a closing count
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

jobs="${CI_JOBS:-8}"
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=""

step() {
    local name="$1"
    shift
    local start
    start=$(date +%s)
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "FAIL  $name  ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# signoff prints SIGNOFF PARTIAL on a passing --only or --early run
signoff_step() {
    local out="$1"
    shift
    signoff run "$@" --out "$out" -j "$jobs" || return 1
    grep -q '"verdict"' "$out/report.json" || return 1
}

# Model and generated cases
step model_selftest   make --no-print-directory model-test
step cases_current    make --no-print-directory cases-check

# Function at both levels
step signoff_top_function  signoff_step build/ci/signoff_top  signoff/rast_top.toml  --only lock,design,bench,mutants
step signoff_tile_function signoff_step build/ci/signoff_tile signoff/rast_tile.toml --only lock,design,bench,mutants
step latency          make --no-print-directory latency

# Tile flow through placement, its checks, and early sign-off
step tile_place       make --no-print-directory place-tile THREADS="$jobs"
step floorplan_check  make --no-print-directory check-floorplan
step floorplan_check_negative make --no-print-directory check-floorplan-negative
step early_tile       signoff_step build/ci/early_tile signoff/rast_tile.toml --early build/rast_tile/3_place.odb
step tile_views       make --no-print-directory views-tile THREADS="$jobs"
step top_synth        make --no-print-directory synth-top
step early_top        signoff_step build/ci/early_top signoff/rast_top.toml --early build/rast_top/1_synth.v

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failed_steps"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
