# ----------------------------------------------------------------------------
# grt.tcl
# Top global route and repair on its parasitics
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/settings.tcl

read_db $build/4_cts.odb
source [file dirname [info script]]/../common/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/rast_top.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build/reports

proc report_slack {label} {
    puts [format "%-28s WNS %8.1f ps  TNS %10.1f ps  hold %8.1f ps" $label \
        [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ff]]
}

# ============================================================================
# Global route
# ============================================================================
# The stage stops on any overflow, so detailed routing never starts on a
# congested layout.
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

# Slew and load are repaired on placement parasitics first. Left to the
# repair after global routing, a 183 um net from a placement buffer to tile
# 4's stream register stopped the incremental router (GRT-0183, heap
# underflow in 3D maze routing) on the floorplan of the 124.092 um tile.
estimate_parasitics -placement
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
detailed_placement

# Routed by length alone, the streams' hops and the long paths through the
# spine went on M2 and read -236 ps of setup. Routing the worst tenth of the
# nets first, on the layers of least resistance, read -9.2 ps on the same
# clock tree (r03).
tee -file $build/reports/5_grt.global.txt -quiet [list global_route \
    -resistance_aware \
    -critical_nets_percentage 10 \
    -congestion_iterations 20 \
    -congestion_report_file $build/reports/5_grt.congestion.rpt \
    -verbose]
estimate_parasitics -global_routing
report_slack "global route"
set timing $build/reports/5_grt.timing.txt
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout capacitance slew} > $timing
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout capacitance slew} >> $timing
write_db $build/5_grt.global.odb

# ============================================================================
# M6 band over the tiles
# ============================================================================
# Nets whose M6 guides cross the middle of a tile's band are the top's
# east-west traffic over that tile. Stream repeater chains are counted apart.
set m6 [[ord::get_db_tech] findLayer M6]
set bands {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $tile_master} continue
    set covered 0
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $m6} {
            set covered [expr {max($covered, [$obstruction yMax])}]
        }
    }
    set box [$inst getBBox]
    set height [expr {[$master getHeight] - $covered}]
    set band_lo [expr {[$inst getOrient] eq "MX" ? [$box yMin] : [$box yMax] - $height}]
    lappend bands [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        $band_lo [expr {$band_lo + $height}] [expr {$height / [$m6 getPitch]}]]
}

set crossing [dict create]
foreach net [$block getNets] {
    set stream [string match stream_repeater_* [$net getName]]
    foreach band $bands {
        lassign $band name middle band_lo band_hi
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$guide getLayer] eq $m6 && [$box xMin] < $middle && [$box xMax] > $middle &&
                [$box yMax] > $band_lo && [$box yMin] < $band_hi} {
                dict incr crossing "$name [expr {$stream ? "stream" : "other"}]"
                break
            }
        }
    }
}

set file [open $build/reports/5_grt.band.txt w]
puts $file [format "%-24s %10s %10s %10s" "M6 band over" "streams" "other" "tracks"]
foreach band [lsort -index 0 $bands] {
    lassign $band name - - - tracks
    set counts {}
    foreach kind {stream other} {
        lappend counts [expr {[dict exists $crossing "$name $kind"] ? [dict get $crossing "$name $kind"] : 0}]
    }
    puts $file [format "%-24s %10d %10d %10d" $name {*}$counts $tracks]
}
close $file

# ============================================================================
# Repair on global-route parasitics
# ============================================================================
# The wires between stream repeaters were kept from repair until routed.
# Global routing still takes some of them through the spine on M2 rather
# than the band, so repair may now buffer them where they lie.
foreach net [$block getNets] {
    if {[string match stream_repeater_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
global_route -start_incremental
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -max_passes 10
if {[catch {repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $grt_setup_margin} message]} {
    puts "hold repair stopped: $message"
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_grt.congestion_repair.rpt
estimate_parasitics -global_routing
report_slack "repair after global route"

# ============================================================================
# Reports
# ============================================================================
set timing $build/reports/5_grt.repaired.txt
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout capacitance slew} > $timing
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout capacitance slew} >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set file [open $build/reports/5_grt.summary.txt w]
puts $file [format "worst setup slack at SS    %8.1f ps" [sta::worst_slack -max -corner ss]]
puts $file [format "total negative slack       %8.1f ps" [sta::total_negative_slack -max -corner ss]]
puts $file [format "worst hold slack at FF     %8.1f ps" [sta::worst_slack -min -corner ff]]
puts $file [format "worst hold slack at SS     %8.1f ps" [sta::worst_slack -min -corner ss]]
close $file

write_db $build/5_grt.odb
