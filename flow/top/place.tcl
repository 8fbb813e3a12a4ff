# ----------------------------------------------------------------------------
# place.tcl
# Top placement, scan, stream repeaters and repair
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/settings.tcl

read_db $build/2_pdn.odb
source [file dirname [info script]]/../common/settings.tcl
read_sdc constraints/rast_top.func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build/reports

proc report_slack {label} {
    puts [format "%-28s WNS %8.1f ps  TNS %10.1f ps" $label \
        [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss]]
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Output pin of the cell that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A buffer at x y (dbu) driven from input, returning the net that it drives
proc add_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create $block $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

proc move_load {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# ============================================================================
# Ports and ties
# ============================================================================
repair_tie_fanout -separation 1.0 [get_lib_pins $kit_tie_lo/L]
repair_tie_fanout -separation 1.0 [get_lib_pins $kit_tie_hi/H]
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ============================================================================
# Scan outputs
# ============================================================================
# The RTL ties scan_out low, and buffer_ports leaves the tied ports alone.
# Chains 0 to 7 are the tiles' own, so each of those ports is driven from its
# tile's scan_out through a port buffer instead. Chains 8 and 9 keep their
# ties, which the stitcher replaces.
for {set chain 0} {$chain < 8} {incr chain} {
    set port     [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set tie      [[net_driver $port_net] getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
    set tile   [$block findInst "g_tile\\\[$chain\\\].u_tile"]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    [$buffer findITerm A] connect [[$tile findITerm scan_out] getNet]
    [$buffer findITerm Y] connect $port_net
}

# ============================================================================
# Global placement
# ============================================================================
# Spine between the tile rows, channels beside the tiles
set tiles {}
set spine_lo 0
set spine_hi [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    regexp {(\d+)} [$inst getName] - index
    lappend tiles [list $index $inst]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_hi [expr {min($spine_hi, [$box yMin])}]
    } else {
        set spine_lo [expr {max($spine_lo, [$box yMax])}]
    }
}
set tiles [lmap pair [lsort -integer -index 0 $tiles] {lindex $pair 1}]

# The channels are left to repeaters, so their rows are withheld from global
# placement and put back for repair. Blockages would serve as well, but the
# placer counts them against every region and then diverges.
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $spine_lo && [$box yMax] <= $spine_hi} continue
    lappend channel_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] \
        [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
}

# The spine is sized by its SRAMs, so the logic would spread thin over it at
# the default density. The target keeps each unit's cells together near
# their macros and tile pins.
# Timing-driven placement buffers the nets that it keeps, and scan_en and
# the streams' runs east get buffers of their own below, once their ends are
# placed. They are left untouched here, and scan_en is held low, so that it
# is not timed unbuffered. Taking placement buffers out again in the same
# session left stale parasitics that crashed the next write_db.
proc stream_nets {stream} {
    set block [ord::get_db_block]
    set east {}
    for {set bit 0} {$bit < 48} {incr bit} {
        lappend east [$block findNet "g_tile\\\[$stream\\\].stream_stamp\\\[$bit\\\]"]
    }
    set flop [$block findInst "g_tile\\\[$stream\\\].stream_valid\$_SDFF_PN0_"]
    lappend east [[$flop findITerm QN] getNet]
    set flop [$block findInst "g_tile\\\[$stream\\\].slot_return\$_SDFF_PN0_"]
    set west [[$flop findITerm QN] getNet]
    if {"NULL" in $east || $west eq "NULL"} {
        error "stream $stream: a net of the run east is missing"
    }
    return [list $east $west]
}

set port_net [[$block findBTerm scan_en] getNet]
set scan_en_net [[[[lindex [$port_net getITerms] 0] getInst] findITerm Y] getNet]
set untouched [list $scan_en_net]
foreach stream {0 1 2 4 5 6} {
    lassign [stream_nets $stream] east west
    lappend untouched {*}$east $west
}

# Region members are matched by name, and synthesis leaves combinational
# cells unnamed. The placer keeps every non-member out of a region, so the
# stream outputs' multiplexers packed against the east region's west edge,
# over the trunk taps of tiles 3 and 7, and global routing overflowed there.
# A combinational cell therefore joins a region when all of its loads are
# members or ports of that region. The drivers of the streams' runs east
# are left out, so that they stay beside their queues.
set region_ports [dict create]
foreach entry $spine_regions {
    dict set region_ports [lindex $entry 0] [lindex $entry 4]
}

proc region_of_loads {inst} {
    global region_ports
    set region ""
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            set group [[$load getInst] getGroup]
            if {$group eq "NULL"} {
                return ""
            }
            set name [$group getName]
            if {$region ne "" && $name ne $region} {
                return ""
            }
            set region $name
            incr loads
        }
        foreach port [$net getBTerms] {
            set match ""
            dict for {name patterns} $region_ports {
                foreach pattern $patterns {
                    if {[string match $pattern [$port getName]]} {
                        set match $name
                    }
                }
            }
            if {$match eq "" || ($region ne "" && $match ne $region)} {
                return ""
            }
            set region $match
            incr loads
        }
    }
    return [expr {$loads ? $region : ""}]
}

set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp $sequential_masters [$master getName]]} continue
    if {[$inst getGroup] ne "NULL"} continue
    set output [lindex [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        $iterm getNet
    }] 0]
    if {$output in $untouched} continue
    lappend candidates $inst
}
set joined [dict create]
set added 1
while {$added} {
    set added 0
    set remaining {}
    foreach inst $candidates {
        set region [region_of_loads $inst]
        if {$region eq ""} {
            lappend remaining $inst
            continue
        }
        [$block findGroup $region] addInst $inst
        dict incr joined $region
        incr added
    }
    set candidates $remaining
}
dict for {region count} $joined {
    puts [format "region %-14s %5d combinational cells joined by their loads" $region $count]
}

foreach net $untouched {
    $net setDoNotTouch 1
}
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -density $place_density
unset_case_analysis [get_ports scan_en]
foreach net $untouched {
    $net setDoNotTouch 0
}
estimate_parasitics -placement
report_slack "global placement"

foreach row $channel_rows {
    odb::dbRow_create $block {*}$row
}

# The stream outputs gather against the west edge of their region, drawn by
# the queues that feed them, and global routing overflowed there. They are
# therefore spread evenly over the whole region in the order of their x, and
# legalization clears them off the last queue pair.
set group [$block findGroup stream_output]
set box [lindex [[$group getRegion] getBoundaries] 0]
set members [lsort -integer -index 1 [lmap inst [$group getInsts] {
    list $inst [lindex [$inst getLocation] 0]
}]]
set step [expr {double([$box xMax] - [$box xMin]) / [llength $members]}]
set rank 0
foreach member $members {
    set inst [lindex $member 0]
    set y [lindex [$inst getLocation] 1]
    $inst setLocation [expr {int([$box xMin] + $rank * $step)}] $y
    incr rank
}
puts [format "stream outputs: %d cells spread over %.1f um" [llength $members] \
    [um [expr {[$box xMax] - [$box xMin]}]]]

# The floorplan's regions only steer global placement. Repair buffers join no
# group, and legalization would keep every other cell out of a region, so the
# regions go once their members are placed.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ============================================================================
# Read stages beside their queues
# ============================================================================
# Each queue's read stage (stream_stamp, stream_valid and the inverters that
# drive the run east) takes its data from the SRAM's pins and drives the
# stream's first repeater in the next channel east. Global placement, which
# sees no repeaters yet, put stream 4's read stage 200 to 270 um east of its
# queue, with its inverters in the stream-output region, so each of its wires
# ran east, back west to the first channel and east again, and global
# routing read -586 ps of setup on it (r03). The read stages are moved
# beside their queues' pins here, ahead of scan stitching, and legalization
# places them.
proc read_stage {stream} {
    set block [ord::get_db_block]
    lassign [stream_nets $stream] east
    set cells {}
    foreach net $east {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            lappend cells $driver
            if {[regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
                set input [[$driver findITerm A] getNet]
                foreach source [$input getITerms] {
                    if {[$source isOutputSignal] && [regexp {^(SDF|DFF)} [[[$source getInst] getMaster] getName]]} {
                        lappend cells [$source getInst]
                    }
                }
            }
        }
    }
    return [lsort -unique $cells]
}

set moved 0
foreach stream {0 1 2 4 5 6} {
    set sram [$block findInst "g_tile\\\[$stream\\\].u_stamp_queue.u_sram.u_macro"]
    if {$sram eq "NULL"} {
        error "stream $stream: no queue SRAM"
    }
    set box [$sram getBBox]
    # The kit's SRAMs have their pins on the west edge, the east one mirrored
    set gap [expr {2 * [$block getDbUnitsPerMicron]}]
    set pin_x [expr {[$sram getOrient] eq "MY" ? [$box xMax] + $gap : [$box xMin] - $gap}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst [read_stage $stream] {
        $inst setLocation $pin_x $pin_y
        incr moved
    }
}
puts "read stages moved beside their queues: $moved cells"

# ============================================================================
# Scan chains
# ============================================================================
# Chain 8 takes the top's core_clk flops and chain 9 its fabric_clk flops.
source [file dirname [info script]]/../common/scan_chains.tcl
scan_chain_stitch chain8 core_clk   * {scan_in[8]} {scan_out[8]}
scan_chain_stitch chain9 fabric_clk * {scan_in[9]} {scan_out[9]}

set chain_report $build/reports/scan_chains.txt
scan_chains_write $chain_report
set file [open $chain_report a]
for {set chain 0} {$chain < 8} {incr chain} {
    puts $file "chain$chain 0 [[lindex $tiles $chain] getName]"
}
close $file

# ============================================================================
# Stream repeaters
# ============================================================================
# The streams of columns 0 to 2 run east over the inner tiles in the M6 band
# along each tile's spine edge. A repeater in every channel that a stream
# crosses, at the height of its own third of the band, keeps each of its
# wires in the band from channel to channel. The wires between repeaters
# are fixed against repair, which can still size the repeaters.
set m6 [[ord::get_db_tech] findLayer M6]
set tile_cell [[lindex $tiles 0] getMaster]
set covered 0
foreach obstruction [$tile_cell getObstructions] {
    if {[$obstruction getTechLayer] eq $m6} {
        set covered [expr {max($covered, [$obstruction yMax])}]
    }
}
set band_height [expr {[$tile_cell getHeight] - $covered}]

set channel_x {}
for {set column 0} {$column < 3} {incr column} {
    set west [[lindex $tiles $column] getBBox]
    set east [[lindex $tiles [expr {$column + 1}]] getBBox]
    lappend channel_x [expr {([$west xMax] + [$east xMin]) / 2}]
}

set repeaters 0
foreach stream {0 1 2 4 5 6} {
    set column [expr {$stream % 4}]
    set box [[lindex $tiles $stream] getBBox]
    if {$stream < 4} {
        set band_lo [$box yMin]
    } else {
        set band_lo [expr {[$box yMax] - $band_height}]
    }
    set third [expr {$band_height / 3}]
    set slot_lo [expr {$band_lo + $column * $third}]

    lassign [stream_nets $stream] east west
    set nets [concat $east [list $west]]
    set hops [lrange $channel_x $column end]
    set index 0
    foreach net $nets {
        set y [expr {$slot_lo + ($index + 0.5) * $third / [llength $nets]}]
        # A scan flop's SI on the stream net is the chain's next link and
        # stays at the driver: moved to the chain's end, it ran across the
        # die and back (m03: up to 354 um, stream_stamp[9] of tile 0).
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
            set iterm
        }]
        set order [expr {$net eq $west ? [lreverse $hops] : $hops}]
        set input $net
        foreach x $order {
            set name stream_repeater_${stream}_${index}_[incr repeaters]
            set output [add_buffer $name $stream_repeater $input $x $y]
            if {$input ne $net} {
                $input setDoNotTouch 1
            }
            set input $output
        }
        foreach iterm $loads {
            move_load $iterm $input
        }
        incr index
    }
}
puts "stream repeaters: $repeaters"

# ============================================================================
# Scan enable tree
# ============================================================================
# scan_en reaches every scan flop, clock gate and tile. Slew repair alone
# chains it along the spine, so the tree is built here: a root at the port
# buffer, a node for the west and one for the east pair of columns, a branch
# for each column that drives its two tiles, and below each branch the
# column's own flops in clusters by location. Repair then buffers the long
# wires of the tree.
set scan_en_count 0

proc scan_en_buffer {master input x y} {
    global scan_en_count
    set name scan_en_buffer_$scan_en_count
    incr scan_en_count
    return [add_buffer $name $master $input $x $y]
}

# Split sinks {iterm x y} into count groups by cutting across the longer side
proc scan_en_split {sinks count} {
    if {$count <= 1 || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    return [concat [scan_en_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [scan_en_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc scan_en_centre {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc scan_en_tree {sinks net} {
    global scan_en_leaf_size scan_en_fanout scan_en_leaf_buffer scan_en_node_buffer
    if {[llength $sinks] <= $scan_en_leaf_size} {
        foreach sink $sinks {
            move_load [lindex $sink 0] $net
        }
        return
    }
    set count [expr {min($scan_en_fanout, ([llength $sinks] + $scan_en_leaf_size - 1) / $scan_en_leaf_size)}]
    foreach group [scan_en_split $sinks $count] {
        set master [expr {[llength $group] <= $scan_en_leaf_size ? $scan_en_leaf_buffer : $scan_en_node_buffer}]
        scan_en_tree $group [scan_en_buffer $master $net {*}[scan_en_centre $group]]
    }
}

# Sinks by column
set columns [dict create]
foreach iterm [$scan_en_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $tile_master} continue
    lassign [$iterm getAvgXY] - x y
    set column 3
    for {set east 0} {$east < 3} {incr east} {
        if {$x < [lindex $channel_x $east]} {
            set column $east
            break
        }
    }
    dict lappend columns $column [list $iterm $x $y]
}

set spine_middle [expr {($spine_lo + $spine_hi) / 2}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    set box [[lindex $tiles $column] getBBox]
    lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set port_box [[$block findBTerm scan_en] getBBox]
set root [scan_en_buffer $scan_en_node_buffer $scan_en_net [$port_box xMax] $spine_middle]
foreach half {0 1} {
    set pair [lrange $column_x [expr {2 * $half}] [expr {2 * $half + 1}]]
    set node [scan_en_buffer $scan_en_node_buffer $root \
        [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}] $spine_middle]
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        set branch [scan_en_buffer $scan_en_node_buffer $node [lindex $column_x $column] $spine_middle]
        foreach tile [list [lindex $tiles $column] [lindex $tiles [expr {$column + 4}]]] {
            move_load [$tile findITerm scan_en] $branch
        }
        scan_en_tree [dict get $columns $column] $branch
    }
}
foreach iterm [$scan_en_net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "scan_en_buffer_0"} {
        error "scan_en still drives [[$iterm getInst] getName] directly"
    }
}
puts "scan_en tree: $scan_en_count buffers"
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================
# scan_en stays free, as in the shift mode, so its tree and the scan links
# are repaired along with the functional paths.
repair_design
report_slack "repair_design"

repair_timing -setup -repair_tns 100 -max_passes 10
report_slack "repair_timing"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack "detailed placement"
write_db $build/3_place.odb

# ============================================================================
# Reports
# ============================================================================
set summary $build/reports/3_place.summary.txt
set report  $build/reports/3_place.timing.txt

report_checks -path_delay max -corner ss -group_path_count 20 \
    -format full_clock_expanded -fields {fanout capacitance slew} > $report
report_checks -path_delay max -corner ss -group_path_count 200 \
    -format end >> $report
report_checks -path_delay max -corner ss -from [get_ports scan_en] \
    -format full_clock_expanded -fields {fanout capacitance slew} >> $report

set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spine_macro_area 0.0
set channel_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] ne $tile_master} {
            set spine_macro_area [expr {$spine_macro_area + $area}]
        }
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set y [lindex [$inst getLocation] 1]
    if {$y < $spine_lo || $y >= $spine_hi} {
        incr channel_cells
    }
}
set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set spine_area [expr {double([$core dx]) * ($spine_hi - $spine_lo) / $dbu / $dbu}]
set scan_en_slack 1e30
dict for {column sinks} $columns {
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set scan_en_slack [expr {min($scan_en_slack, [get_property $pin slack_max])}]
    }
}

set file [open $summary w]
puts $file [format "worst setup slack at SS    %8.1f ps"  [sta::worst_slack -max -corner ss]]
puts $file [format "total negative slack       %8.1f ps"  [sta::total_negative_slack -max -corner ss]]
puts $file [format "worst slack from scan_en   %8.1f ps"  $scan_en_slack]
puts $file [format "scan_en tree buffers       %8d"       $scan_en_count]
puts $file [format "stream repeaters           %8d"       $repeaters]
puts $file [format "cells, taps aside          %8d"       $cells]
puts $file [format "cells in the channels      %8d"       $channel_cells]
puts $file [format "cell area                  %8.1f um2" $cell_area]
puts $file [format "utilization of the core    %8.1f %%"  \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $file [format "utilization of the spine   %8.1f %%"  \
    [expr {100.0 * ($cell_area + $tap_area) / ($spine_area - $spine_macro_area)}]]
close $file
