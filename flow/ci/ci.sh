#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : landing checks in three lanes, one line per step
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# One step: its log, then PASS or FAIL with the time into the lane's result file
step() {
    local lane="$1"
    local name="$2"
    shift 2
    local start
    start=$(date +%s)
    if "$@" >"$log_dir/$name.log" 2>&1; then
        echo "PASS  $name  ($(( $(date +%s) - start )) s)" >>"$log_dir/$lane.result"
    else
        {
            echo "FAIL  $name  ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
            tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
        } >>"$log_dir/$lane.result"
    fi
}

# signoff prints SIGNOFF PARTIAL on a passing --only or --early run
signoff_step() {
    local out="$1"
    local jobs="$2"
    shift 2
    signoff run "$@" --out "$out" -j "$jobs" || return 1
    grep -q '"verdict"' "$out/report.json" || return 1
}

# ============================================================================
# Lanes
# ============================================================================
# The lanes share no build folder, so they run side by side: 4 + 3 + 4 jobs
# on the 15 cores.
top_function() {
    step top model_selftest make --no-print-directory model-test
    step top eco_cones_test python3 -m unittest discover -s tests/eco
    step top cases_current  make --no-print-directory cases-check
    step top signoff_top_function signoff_step build/ci/signoff_top 4 \
        signoff/rast_top.toml --only lock,design,bench,coverage,mutants
    step top latency        make --no-print-directory latency
    step top scan_enable    make --no-print-directory scan-enable
    step top scan_enable_negative make --no-print-directory scan-enable-negative
}

tile_function() {
    step tile signoff_tile_function signoff_step build/ci/signoff_tile 3 \
        signoff/rast_tile.toml --only lock,design,bench,coverage,mutants
}

flow() {
    step flow tile_place     make --no-print-directory place-tile THREADS=4
    step flow floorplan_check make --no-print-directory check-floorplan
    step flow floorplan_check_negative make --no-print-directory check-floorplan-negative
    step flow early_tile     signoff_step build/ci/early_tile 4 \
        signoff/rast_tile.toml --early build/rast_tile/3_place.odb
    step flow tile_views     make --no-print-directory views-tile THREADS=4
    step flow top_synth      make --no-print-directory synth-top
    step flow early_top      signoff_step build/ci/early_top 4 \
        signoff/rast_top.toml --early build/rast_top/1_synth.v
}

top_function &
tile_function &
flow &
wait

# ============================================================================
# Results
# ============================================================================
cat "$log_dir/top.result" "$log_dir/tile.result" "$log_dir/flow.result"
passed=$(cat "$log_dir"/*.result | grep -c '^PASS')
failed=$(cat "$log_dir"/*.result | grep -c '^FAIL')
expected=15
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
