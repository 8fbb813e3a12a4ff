#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check.sh
# Every hand-off view read back by its own tool
# ----------------------------------------------------------------------------
# check.sh DIR, with CORNERS, THREADS and PYTHON from the environment
# Every view is tried, and the run fails at the end if any was missing or
# unreadable. Logs go to DIR/logs and the verdicts to DIR/READBACK.txt.
set -u -o pipefail

dir=$1
here=$(dirname "$0")
corners=${CORNERS:-ss ff}
threads=${THREADS:-2}
python=${PYTHON:-python3}
openroad="openroad -no_init -no_splash -exit -threads $threads"
logs=$dir/logs
summary=$dir/READBACK.txt
failed=0

mkdir -p "$logs"
: > "$summary"

report() {
    echo "$1" | tee -a "$summary"
}

# A session passes only on its own verdict line and a clean exit
verdict() {
    local status=$1 log=$2 label=$3
    grep '^READBACK' "$log" | tee -a "$summary"
    if [ "$status" -ne 0 ] || ! grep -q "^READBACK PASS $label\$" "$log"; then
        grep -q "^READBACK FAIL $label" "$log" ||
            report "READBACK FAIL $label: no verdict (exit $status), see ${log#$dir/}"
        failed=1
    fi
}

# ============================================================================
# Files
# ============================================================================
expected="rast_tile/rast_tile.gds rast_tile/rast_tile.lef rast_tile/rast_tile.v
          rast_tile/rast_tile.func.sdc rast_tile/rast_tile.shift.sdc
          rast_top/rast_top.gds rast_top/rast_top.v
          rast_top/rast_top.func.sdc rast_top/rast_top.shift.sdc"
for corner in $corners; do
    expected="$expected rast_tile/rast_tile.$corner.lib rast_tile/rast_tile.$corner.spef
              rast_top/rast_top.$corner.spef"
done
for name in $expected; do
    if [ ! -s "$dir/$name" ]; then
        report "READBACK FAIL missing $name"
        failed=1
    fi
done

# ============================================================================
# LEF, Liberty, netlists, SPEF and SDC in OpenROAD
# ============================================================================
for level in rast_tile rast_top; do
    for mode in func shift; do
        log=$logs/readback_${level}_$mode.log
        LEVEL=$level MODE=$mode HANDOFF_DIR=$dir CORNERS="$corners" THREADS=$threads \
            $openroad "$here/readback.tcl" > "$log" 2>&1
        verdict $? "$log" "$level $mode"
    done
done

# ============================================================================
# GDS in KLayout
# ============================================================================
log=$logs/gds_rast_tile.log
"$python" "$here/gds_check.py" --gds "$dir/rast_tile/rast_tile.gds" --top rast_tile \
    --top-metal M6 --lef "$dir/rast_tile/rast_tile.lef" > "$log" 2>&1
verdict $? "$log" "rast_tile gds"

# The SRAMs have no layout in the kit and stay empty cells
log=$logs/gds_rast_top.log
"$python" "$here/gds_check.py" --gds "$dir/rast_top/rast_top.gds" --top rast_top \
    --top-metal M9 --macro rast_tile=8 --macro-gds "$dir/rast_tile/rast_tile.gds" \
    --empty 'fakeregfile_*' > "$log" 2>&1
verdict $? "$log" "rast_top gds"

if [ $failed -ne 0 ]; then
    report "READBACK FAIL, see $summary"
    exit 1
fi
report "READBACK PASS, every view read back"
