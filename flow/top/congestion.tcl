# ----------------------------------------------------------------------------
# congestion.tcl
# Global-route congestion estimate of the placed top
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/settings.tcl

read_db $build/3_place.odb
source [file dirname [info script]]/../common/settings.tcl

set block  [ord::get_db_block]
set report $build/reports/3_place.congestion.txt
file mkdir $build/reports

# ============================================================================
# Global route
# ============================================================================
# The stock quarter of each layer is held back for detailed routing. The
# router may leave overflow, which is the figure this report is for. Nets
# that become trees later (clocks, resets, scan enable) are left out.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
tee -file $report -quiet [list global_route -allow_congestion -verbose \
    -congestion_iterations 10 -skip_large_fanout_nets 500 \
    -congestion_report_file $build/reports/3_place.congestion.rpt]

# ============================================================================
# M6 band over the tiles
# ============================================================================
# Nets whose M6 guides cross the middle of a tile's band are the top's east-
# west traffic over that tile, to be set against the band's tracks.
set m6       [[ord::get_db_tech] findLayer M6]
set m6_pitch [$m6 getPitch]

# The band is the part of each tile that its M6 obstruction leaves open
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
    set band_height [expr {[$master getHeight] - $covered}]
    if {[$inst getOrient] eq "MX"} {
        set band_lo [$box yMin]
    } else {
        set band_lo [expr {[$box yMax] - $band_height}]
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend bands [list [$inst getName] $middle $band_lo [expr {$band_lo + $band_height}] \
        [expr {$band_height / $m6_pitch}]]
}

set crossing [dict create]
foreach net [$block getNets] {
    set crossed {}
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $m6} continue
        set g [$guide getBox]
        foreach band $bands {
            lassign $band name middle band_lo band_hi
            if {[$g xMin] < $middle && [$g xMax] > $middle && [$g yMax] > $band_lo && [$g yMin] < $band_hi} {
                if {$name ni $crossed} {
                    lappend crossed $name
                    dict incr crossing $name
                }
            }
        }
    }
}

set file [open $report a]
puts $file ""
puts $file [format "%-24s %10s %10s" "M6 band over" "nets" "tracks"]
foreach band [lsort -index 0 $bands] {
    lassign $band name - - - tracks
    set nets [expr {[dict exists $crossing $name] ? [dict get $crossing $name] : 0}]
    puts $file [format "%-24s %10d %10d" $name $nets $tracks]
}
close $file
