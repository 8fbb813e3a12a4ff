#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh : every level to GDS, sign-off and own checks
# ----------------------------------------------------------------------------
# A failing step does not stop the ones after it that can still run, because
# every miss is the next work. The tile must be built before the top, and a
# level's sign-off needs its GDS.
set -u
cd "$(dirname "$0")/../.."

threads="${THREADS:-8}"
log_dir=build/signoff_logs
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
        tail -n 15 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# SIGNOFF OPEN (every miss pending) exits 0 too, so the verdict line decides
verdict() {
    local config="$1"
    local out="$2"
    signoff run "$config" --out "$out" -j "$threads"
    python3 -c "import json, sys; sys.exit(json.load(open(sys.argv[1]))['verdict'] != 'PASS')" \
        "$out/report.json"
}

# ============================================================================
# Tile
# ============================================================================
step tile_flow       make --no-print-directory handoff-tile image-tile THREADS="$threads"
step tile_signoff    verdict signoff/rast_tile.toml build/signoff/rast_tile

# ============================================================================
# Top
# ============================================================================
step top_flow        make --no-print-directory top THREADS="$threads"
step top_signoff     verdict signoff/rast_top.toml build/signoff/rast_top

# ============================================================================
# Own checks
# ============================================================================
step floorplan_check make --no-print-directory check-floorplan
step xcheck          make --no-print-directory xcheck
step scan_tile       make --no-print-directory scan-sim-tile
step scan_top        make --no-print-directory scan-sim-top
step flat_timing     make --no-print-directory flat-timing
step figures_tile    make --no-print-directory figures-tile
step figures_top     make --no-print-directory figures-top
step rf_ports        make --no-print-directory rf-ports
step latency         make --no-print-directory latency
step check_negative  make --no-print-directory check-negative check-floorplan-negative

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failed_steps"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
