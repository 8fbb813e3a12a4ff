# ----------------------------------------------------------------------------
# grt.tcl
# Top global route and repair on its parasitics
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/settings.tcl

# A session that the incremental router stopped leaves its database in
# 5_grt.resume.odb (see the repair below), and flow/top/grt.sh then starts
# this script again, which routes that database afresh.
set resume [file exists $build/5_grt.resume.odb]
if {$resume} {
    read_db $build/5_grt.resume.odb
} else {
    read_db $build/4_cts.odb
}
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
if {!$resume} {
    estimate_parasitics -placement
    repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
    detailed_placement
}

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
# Repair on global-route parasitics
# ============================================================================
# The wires between stream repeaters stay fixed against repair, which can
# still size the repeaters: they are given their route through the band
# below, once global routing is done.
#
# The incremental router routes each net that repair changes with every
# other net held. Where it finds no path, it stops the repair with GRT-0183
# (heap underflow in 3D maze routing): in the first clean build at the 54%
# tile outline, on a repeater net that repair_design made from a 108 um net
# across the spine at the SRAM pair of tiles 1 and 5. A full global route
# in the same session then stops with GRT-0171, so the session legalizes
# what repair has done so far, saves it and exits with status 3, and
# flow/top/grt.sh routes that database afresh in a new session and repairs
# again. Any other error stops the stage.
proc resume_later {message} {
    global build
    if {![string match *GRT-0183* $message]} {
        error $message
    }
    puts "incremental routing stopped: $message"
    catch {global_route -end_incremental} end_message
    detailed_placement
    write_db $build/5_grt.resume.odb
    puts "saved $build/5_grt.resume.odb for a new session"
    exit 3
}

global_route -start_incremental
if {[catch {repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin} message]} {
    resume_later $message
}
if {[catch {repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -max_passes 10} message]} {
    resume_later $message
}
if {[catch {repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $grt_setup_margin} message]} {
    if {[string match *GRT-0183* $message]} {
        resume_later $message
    }
    puts "hold repair stopped: $message"
}

# Hold buffers drive the long scan links and stream hops they were put on,
# and in m03 the only pins over the slew limit after routing were behind
# them (u_setup.s1_a[24]$_DFF_P_/SI at 305 ps here and 332 ps extracted):
# slew and load are repaired once more with the same margins.
if {[catch {repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin} message]} {
    resume_later $message
}
detailed_placement
if {[catch {global_route -end_incremental \
        -congestion_report_file $build/reports/5_grt.congestion_repair.rpt} message]} {
    resume_later $message
}
estimate_parasitics -global_routing
report_slack "repair after global route"

# ============================================================================
# Stream hops through the band
# ============================================================================
# Each hop of an outer stream runs from its repeater in one channel to the
# next repeater at the same height in the next channel east, across a tile's
# M6 band. Global routing takes most hops down into the spine's pin lane
# and east on M2 or M4 there (m03: 66 of 306 hops had an M6 guide across a
# band), since that lane is as short and needs fewer vias. The band is kept
# for them, so each hop's guides are replaced by a stack at each repeater,
# three gcells square, and an M6 run three gcells tall between them, with
# M5 at the far repeater where legalization has moved it off the run's row.
set gcell_grid [$block getGCellGrid]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
set die    [$block getDieArea]

proc gcell_index {grid value} {
    set index 0
    for {set i 0} {$i < [llength $grid]} {incr i} {
        if {[lindex $grid $i] <= $value} {
            set index $i
        }
    }
    return $index
}

proc gcell_span {grid limit first last} {
    set lo [lindex $grid [expr {max(0, $first)}]]
    set next [expr {$last + 1}]
    set hi [expr {$next < [llength $grid] ? [lindex $grid $next] : $limit}]
    return [list $lo $hi]
}

proc hop_guide {net layer via_layer column_lo column_hi row_lo row_hi} {
    global grid_x grid_y die
    lassign [gcell_span $grid_x [$die xMax] $column_lo $column_hi] x_lo x_hi
    lassign [gcell_span $grid_y [$die yMax] $row_lo $row_hi] y_lo y_hi
    set tech [ord::get_db_tech]
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
        [odb::new_Rect $x_lo $y_lo $x_hi $y_hi] 0
}

set stack {M1 M2 M3 M4 M5 M6}
set hops 0
foreach inst [$block getInsts] {
    if {![string match stream_repeater_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![string match stream_repeater_* [[[lindex $loads 0] getInst] getName]]} {
        continue
    }
    set ends {}
    foreach iterm [list [$inst findITerm Y] [lindex $loads 0]] {
        set box [$iterm getBBox]
        lappend ends [list [gcell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]] \
                           [gcell_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    lassign $ends source sink
    lassign $source source_column source_row
    lassign $sink sink_column sink_row
    $net clearGuides
    foreach end $ends {
        lassign $end column row
        for {set i 0} {$i < 5} {incr i} {
            hop_guide $net [lindex $stack $i] [lindex $stack [expr {$i + 1}]] \
                [expr {$column - 1}] [expr {$column + 1}] [expr {$row - 1}] [expr {$row + 1}]
        }
        hop_guide $net M6 M5 [expr {$column - 1}] [expr {$column + 1}] [expr {$row - 1}] [expr {$row + 1}]
    }
    hop_guide $net M6 M6 [expr {min($source_column, $sink_column) - 1}] \
        [expr {max($source_column, $sink_column) + 1}] [expr {$source_row - 1}] [expr {$source_row + 1}]
    if {$sink_row != $source_row} {
        hop_guide $net M5 M6 [expr {$sink_column - 1}] [expr {$sink_column + 1}] \
            [expr {min($source_row, $sink_row) - 1}] [expr {max($source_row, $sink_row) + 1}]
    }
    incr hops
}
puts "stream hops routed through the band: $hops"

# ============================================================================
# M6 band over the tiles
# ============================================================================
# Nets whose M6 guides cross the middle of a tile's band are the top's
# east-west traffic over that tile, counted with the guides that detailed
# routing follows. Stream repeater chains are counted apart.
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
