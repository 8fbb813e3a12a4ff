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
side_jobs="${SIDE_JOBS:-4}"
log_dir=build/signoff_logs
results="$log_dir/results.txt"
mkdir -p "$log_dir"
: >"$results"

# Steps append their verdicts to one file, so that a step run in the
# background is counted too
step() {
    local name="$1"
    shift
    local start
    start=$(date +%s)
    if "$@" >"$log_dir/$name.log" 2>&1; then
        echo "PASS  $name" >>"$results"
        echo "PASS  $name  ($(( $(date +%s) - start )) s)"
    else
        echo "FAIL  $name" >>"$results"
        echo "FAIL  $name  ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
        tail -n 15 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# SIGNOFF OPEN (every miss pending) exits 0 too, so the verdict line decides
verdict() {
    local config="$1"
    local out="$2"
    local jobs="$3"
    signoff run "$config" --out "$out" -j "$jobs"
    python3 -c "import json, sys; sys.exit(json.load(open(sys.argv[1]))['verdict'] != 'PASS')" \
        "$out/report.json"
}

# ============================================================================
# Tile
# ============================================================================
step tile_flow       make --no-print-directory handoff-tile image-tile THREADS="$threads"

# The top's flow needs only the tile's views and GDS, so the tile's sign-off
# runs beside it
step tile_signoff    verdict signoff/rast_tile.toml build/signoff/rast_tile "$side_jobs" &
tile_signoff=$!

# ============================================================================
# Top
# ============================================================================
step top_flow        make --no-print-directory top THREADS="$threads"

# ============================================================================
# ECO of release 1.1 on the released top
# ============================================================================
# The ECO needs only the top's final database, so it runs beside the
# tile's sign-off. The level sign-offs need the tile's report.
step eco_flow        make --no-print-directory eco THREADS="$threads"

# The ECO stage once more from the same start, compared by content. It runs
# before the top's sign-offs: beside them and the own checks, m10's repeat
# was killed for memory in its detailed route.
step eco_repeat      make --no-print-directory eco-repeat THREADS="$threads"
wait "$tile_signoff"

# ============================================================================
# Own checks, beside the top's sign-off
# ============================================================================
own_checks() {
    step floorplan_check make --no-print-directory check-floorplan
    step xcheck          make --no-print-directory xcheck
    step scan_tile       make --no-print-directory scan-sim-tile
    step scan_top        make --no-print-directory scan-sim-top
    step flat_timing     make --no-print-directory flat-timing
    step scan_en_hold    make --no-print-directory scan-en-hold
    step figures_tile    make --no-print-directory figures-tile
    step figures_top     make --no-print-directory figures-top
    step rf_ports        make --no-print-directory rf-ports
    step latency         make --no-print-directory latency
    step ownership       make --no-print-directory ownership
    step check_negative  make --no-print-directory check-negative check-floorplan-negative
}
own_checks &
own_checks=$!

step top_signoff     verdict signoff/rast_top.toml build/signoff/rast_top "$side_jobs" &
top_signoff=$!

eco_checks() {
    step eco_slack       make --no-print-directory eco-slack
    step eco_xcheck      make --no-print-directory eco-xcheck
    step eco_scan_top    make --no-print-directory eco-scan-sim-top
    step eco_flat_timing make --no-print-directory eco-flat-timing
    step eco_scan_en_hold make --no-print-directory eco-scan-en-hold
    step eco_figures_top make --no-print-directory eco-figures-top
}
eco_checks &
eco_checks=$!

step eco_signoff     verdict signoff/rast_top_drained.toml build/signoff/rast_top_drained "$side_jobs"
wait "$own_checks"
wait "$eco_checks"
wait "$top_signoff"

# Throughput by order and view count, from the sign-off run's bench and
# gate-level logs, once that run has written them
step throughput      make --no-print-directory throughput throughput-negative

passed=$(grep -c '^PASS' "$results" || true)
failed=$(grep -c '^FAIL' "$results" || true)
echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: $(grep '^FAIL' "$results" | awk '{print $2}' | xargs)"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
