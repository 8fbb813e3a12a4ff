#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# compare_builds.sh
# Stage-by-stage content comparison of two builds
# ----------------------------------------------------------------------------
# Usage: compare_builds.sh BUILD_A BUILD_B REPORT
# COMPARE_LEVELS names the levels to compare, by default every one.
#
# A database that differs in bytes is compared by its DEF, its netlist and
# its global-route guides. A SPEF or SDC is compared without its date line
# and a GDS by strmcmp, which ignores the stream's time stamps.
set -u -o pipefail

build_a=$1
build_b=$2
report=$3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
here=$(cd "$(dirname "$0")" && pwd)

for tool in openroad strmcmp cmp md5sum; do
    if ! command -v $tool >/dev/null; then
        echo "COMPARE FAIL $tool not found"
        exit 1
    fi
done

stages_tile="1_synth.v 2_floorplan.odb 2_pdn.odb 3_place.odb 4_cts.odb 5_grt.odb
    5_route.odb 6_final.odb 6_final.v 6_final.def 6_final.sdc
    6_final.ss.spef 6_final.tt.spef 6_final.ff.spef 6_final.gds
    views/rast_tile.lef views/rast_tile.ss.lib views/rast_tile.tt.lib views/rast_tile.ff.lib"
stages_top="1_synth.v 2_floorplan.odb 2_pdn.odb 3_place.odb 4_cts.odb 5_grt.global.odb
    5_grt.odb 5_route.odb 5_route.spef 5_eco.odb 5_eco.spef 5_eco2.odb 6_final.odb
    6_final.v 6_final.def 6_final.sdc 6_final.ss.spef 6_final.ff.spef 6_final.gds"
stages_eco="1_synth.v cones.json 5_eco.odb 6_final.odb 6_final.v 6_final.def 6_final.sdc
    6_final.ss.spef 6_final.ff.spef 6_final.gds"
levels=${COMPARE_LEVELS:-rast_tile rast_top rast_top_drained}

# Database as text: DEF, netlist and every net's guides
dump_db() {
    local database=$1
    local out=$2
    DB=$database OUT=$out openroad -no_init -no_splash -exit "$here/compare_dump.tcl" \
        >"$out.log" 2>&1 && [ -s "$out.def" ] && [ -s "$out.v" ] && [ -s "$out.guides" ]
}

compare() {
    local name=$1
    local a=$2
    local b=$3
    if [ ! -f "$a" ] || [ ! -f "$b" ]; then
        echo "missing"
        return 1
    fi
    if cmp -s "$a" "$b"; then
        echo "equal bytes"
        return 0
    fi
    local tag
    tag=$(echo "$name" | tr '/' '_')
    case "$name" in
    *.odb)
        if ! dump_db "$a" "$work/a_$tag" || ! dump_db "$b" "$work/b_$tag"; then
            echo "dump failed"
            return 1
        fi
        local part
        for part in def v guides; do
            if ! cmp -s "$work/a_$tag.$part" "$work/b_$tag.$part"; then
                echo "differ in $part"
                return 1
            fi
        done
        echo "equal DEF, netlist and guides"
        ;;
    *.spef)
        if cmp -s <(grep -v '^\*DATE' "$a") <(grep -v '^\*DATE' "$b"); then
            echo "equal but for the date"
        else
            echo "differ"
            return 1
        fi
        ;;
    *.sdc)
        # write_sdc puts the derates of library cells out in the order of
        # its own tables, which can change between sessions. Those lines
        # may differ in order only.
        local stamp='^# (Mon|Tue|Wed|Thu|Fri|Sat|Sun) '
        local derate='^set_timing_derate -cell_delay .*\[get_lib_cells '
        if cmp -s <(grep -Ev "$stamp" "$a") <(grep -Ev "$stamp" "$b"); then
            echo "equal but for the date"
        elif cmp -s <(grep -Ev "$stamp|$derate" "$a") <(grep -Ev "$stamp|$derate" "$b") \
            && cmp -s <(grep -E "$derate" "$a" | sort) <(grep -E "$derate" "$b" | sort); then
            echo "equal but for the date and the order of cell derates"
        else
            echo "differ"
            return 1
        fi
        ;;
    *.gds)
        if strmcmp "$a" "$b" >/dev/null 2>&1; then
            echo "equal by strmcmp"
        else
            echo "differ"
            return 1
        fi
        ;;
    *)
        echo "differ"
        return 1
        ;;
    esac
}

failed=0
{
    printf "%-10s %-26s %s\n" level file result
    for level in $levels; do
        case $level in
        rast_tile)        stages=$stages_tile ;;
        rast_top)         stages=$stages_top ;;
        rast_top_drained) stages=$stages_eco ;;
        *)                echo "COMPARE FAIL unknown level $level"; exit 1 ;;
        esac
        for name in $stages; do
            result=$(compare "$name" "$build_a/$level/$name" "$build_b/$level/$name")
            status=$?
            printf "%-10s %-26s %s\n" $level "$name" "$result"
            if [ $status -ne 0 ]; then
                failed=$((failed + 1))
            fi
        done
    done
    echo
    if [ $failed -eq 0 ]; then
        echo "COMPARE PASS $build_a and $build_b"
    else
        echo "COMPARE FAIL $failed files differ or are missing"
    fi
} | tee "$report"
grep -q '^COMPARE PASS' "$report"
