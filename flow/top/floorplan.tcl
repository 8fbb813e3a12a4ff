# ----------------------------------------------------------------------------
# floorplan.tcl
# Top die, tile rows, spine SRAMs, scan flops and pins
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/settings.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_lef $::env(TILE_VIEWS)/rast_tile.lef
read_verilog $build/1_synth.v
link_design rast_top

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

proc lcm {a b} {
    set x $a
    set y $b
    while {$y != 0} {
        set t [expr {$x % $y}]
        set x $y
        set y $t
    }
    return [expr {$a / $x * $b}]
}

proc ceil_to {value grid} {
    return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# Macros of one master, ordered by the first index in their names
proc macros_of {master_name pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![string match $pattern [$inst getName]]} continue
        if {![regexp {(\d+)} [$inst getName] - index]} {
            error "no index in macro name [$inst getName]"
        }
        lappend found [list $index $inst]
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master_name, found [llength $found]"
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $found] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

# ============================================================================
# Scan flops
# ============================================================================
# As in the tile, each DFFHQNx* becomes the SDFHx* of the same drive and
# flavour (both give QN = !D while SE is low), SE joins scan_en, and SI is
# tied at placement until the chains are stitched. Synchronizer stages stay
# plain flops, out of the chains: the first is named after its wrapper's
# register, and the second after the net it drives, so it is found by the
# first stage's name on its D input.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
        continue
    }
    set flop_name [$inst getName]
    set data_net  [[$inst findITerm D] getNet]
    if {[string match $scan_exclude $flop_name] ||
        ($data_net ne "NULL" && [string match $scan_exclude [$data_net getName]])} {
        incr kept
        continue
    }
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_$suffix] ${flop_name}_scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name
    incr swapped
}
puts "scan flops: $swapped swapped, $kept synchronizer stages kept"

# ============================================================================
# Macros
# ============================================================================
set tiles   [macros_of $tile_master   $tile_pattern 8]
set queues  [macros_of $queue_master  * 8]
set buffers [macros_of $buffer_master * 4]

# ============================================================================
# Grids
# ============================================================================
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL"} break
}
set site_w [$site getWidth]
set row_h  [$site getHeight]

# Tiles go on the site grid and on the tracks of their vertical pin layers,
# and SRAMs on rows and on the tracks of their horizontal pin layer.
set tile [[lindex $tiles 0] getMaster]
set grid_x $site_w
foreach mterm [$tile getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {[$layer getDirection] eq "VERTICAL"} {
                set grid_x [lcm $grid_x [$layer getPitch]]
            }
        }
    }
}
set grid_y $row_h

set queue [[lindex $queues 0] getMaster]
set sram_grid_y $row_h
foreach mterm [$queue getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set sram_grid_y [lcm $sram_grid_y [$layer getPitch]]
    break
}

# ============================================================================
# Die derivation
# ============================================================================
set edge      [dbu $edge_um]
set tile_w    [$tile getWidth]
set tile_h    [$tile getHeight]
set halo_x    [dbu $sram_halo_x_um]
set halo_y    [dbu $sram_halo_y_um]
set lane      [dbu $pin_lane_um]

# Columns on the tile grid, channels no wider than the limit
set column_pitch [ceil_to [expr {$tile_w + [dbu $channel_target_um]}] $grid_x]
set channel      [expr {$column_pitch - $tile_w}]
if {$channel > [dbu $channel_max_um]} {
    error "channel [um $channel] um exceeds $channel_max_um um"
}
set die_w  [expr {2 * $edge + 4 * $tile_w + 3 * $channel}]
set core_w [expr {$die_w - 2 * $edge}]

# Spine from the tallest SRAM, its keep-out and a routing lane on each side.
# Its bottom edge is moved up to the SRAM pin grid, which the spine absorbs.
set sram_h 0
set macro_area 0.0
foreach inst [concat $queues $buffers] {
    set master [$inst getMaster]
    set sram_h [expr {max($sram_h, [$master getHeight])}]
    set macro_area [expr {$macro_area + [um [expr {[$master getWidth] + 2 * $halo_x}]] \
                                      * [um [expr {[$master getHeight] + 2 * $halo_y}]]}]
}
set spine_bottom [expr {$edge + $tile_h}]
set sram_y [ceil_to [expr {$spine_bottom + $halo_y + $lane}] $sram_grid_y]
set spine_sram [ceil_to [expr {$sram_y + $sram_h + $halo_y + $lane - $spine_bottom}] $row_h]

# Spine from the top logic at its target utilization
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
}
set logic_area [expr {$cell_area * $cell_growth / $spine_utilization + $macro_area}]
set spine_logic [ceil_to [dbu [expr {$logic_area / [um $core_w]}]] $row_h]

set spine [expr {max($spine_sram, $spine_logic)}]
set north_y [ceil_to [expr {$spine_bottom + $spine}] $grid_y]
set spine [expr {$north_y - $spine_bottom}]
set die_h [expr {$north_y + $tile_h + $edge}]

set spine_area [expr {[um $core_w] * [um $spine]}]
set spine_util [expr {100.0 * $cell_area * $cell_growth / ($spine_area - $macro_area)}]

puts ""
puts "Die derivation"
puts [format "  %-34s %10.3f x %.3f um" "tile outline"          [um $tile_w] [um $tile_h]]
puts [format "  %-34s %10.3f um"        "placement grid x"      [um $grid_x]]
puts [format "  %-34s %10.3f um"        "channel"               [um $channel]]
puts [format "  %-34s %10.3f um"        "column pitch"          [um $column_pitch]]
puts [format "  %-34s %10d"             "top cells"             $cell_count]
puts [format "  %-34s %10.1f um2"       "top cell area"         $cell_area]
puts [format "  %-34s %10.1f um2"       "SRAM area with keep-out" $macro_area]
puts [format "  %-34s %10.3f um"        "spine for SRAMs"       [um $spine_sram]]
puts [format "  %-34s %10.3f um"        "spine for logic at [expr {round($spine_utilization * 100)}]%" [um $spine_logic]]
puts [format "  %-34s %10.3f um"        "spine"                 [um $spine]]
puts [format "  %-34s %10.1f %%"        "spine utilization after growth" $spine_util]
puts [format "  %-34s %10.3f x %.3f um" "die"                   [um $die_w] [um $die_h]]
puts ""

# ============================================================================
# Die, rows and tracks
# ============================================================================
initialize_floorplan \
    -die_area  [list 0 0 [um $die_w] [um $die_h]] \
    -core_area [list [um $edge] [um $edge] [um [expr {$die_w - $edge}]] [um [expr {$die_h - $edge}]]] \
    -site      $kit_site
source $kit_dir/openRoad/make_tracks.tcl
source [file dirname [info script]]/../common/settings.tcl

# ============================================================================
# Stamp queues
# ============================================================================
# Each column's two queues stand side by side under the tiles' stamp pins,
# the north tile's queue facing west and the south tile's facing east.
set stamp_x 0
set stamp_pins 0
foreach mterm [$tile getMTerms] {
    if {![string match st_* [$mterm getName]]} continue
    set box [$mterm getBBox]
    set stamp_x [expr {$stamp_x + ([$box xMin] + [$box xMax]) / 2}]
    incr stamp_pins
}
set stamp_x [expr {$stamp_x / $stamp_pins}]

set queue_w [$queue getWidth]
set queue_h [$queue getHeight]
set spine_middle [expr {$spine_bottom + $spine / 2}]
set queue_y [ceil_to [expr {$spine_middle - $queue_h / 2}] $sram_grid_y]

set pairs {}
for {set column 0} {$column < 4} {incr column} {
    set centre [expr {$edge + $column * $column_pitch + $stamp_x}]
    set west_x [expr {(($centre - $queue_w) / $site_w) * $site_w}]
    set east_x [ceil_to [expr {$west_x + $queue_w}] $site_w]
    place_macro -macro_name [[lindex $queues $column] getName] \
        -location [list [um $west_x] [um $queue_y]] -orientation R0
    place_macro -macro_name [[lindex $queues [expr {$column + 4}]] getName] \
        -location [list [um $east_x] [um $queue_y]] -orientation MY
    lappend pairs [list $west_x [expr {$east_x + $queue_w}]]
}

# ============================================================================
# Triangle buffer
# ============================================================================
# The four slices are spread along the spine centre between the two middle
# columns' queues, pins toward the centre, so that their 12 mW is not drawn
# from one bump. The queues' own logic keeps its room beside them.
set buffer [[lindex $buffers 0] getMaster]
set buffer_w [$buffer getWidth]
set buffer_h [$buffer getHeight]
set span_lo [expr {[lindex $pairs 1 1] + 2 * $halo_x + $lane + $buffer_w}]
set span_hi [expr {[lindex $pairs 2 0] - 2 * $halo_x - $lane - $buffer_w}]
set buffer_pitch [expr {min([dbu $buffer_pitch_max_um], ($span_hi - $span_lo) / 3)}]
if {$buffer_pitch < $buffer_w + 2 * $halo_x} {
    error "no room for the triangle buffer between the middle queues"
}
set buffer_centre [expr {($span_lo + $span_hi) / 2}]
set buffer_y [ceil_to [expr {$spine_middle - $buffer_h / 2}] $sram_grid_y]

foreach inst $buffers {
    regexp {(\d+)} [$inst getName] - slice
    set centre [expr {$buffer_centre + round(($slice - 1.5) * $buffer_pitch)}]
    set x [expr {(($centre - $buffer_w / 2) / $site_w) * $site_w}]
    set orient [expr {$slice < 2 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $buffer_y]] -orientation $orient
}

# ============================================================================
# SRAM lanes
# ============================================================================
# Over an SRAM only M6 runs east-west, so the spine's traffic past each SRAM
# column crowds into the lanes above and below it. Rows are cut there, before
# the tiles are placed, so that no cell takes the lanes' M2 and M4 tracks.
set lane_halo_y [expr {$queue_y - $spine_bottom}]
cut_rows -halo_width_x $sram_halo_x_um -halo_width_y [um $lane_halo_y]

# ============================================================================
# Tiles
# ============================================================================
# Tiles 0 to 3 form the north row, mirrored so that their pins face down.
foreach inst $tiles {
    regexp {(\d+)} [$inst getName] - index
    set column [expr {$index % 4}]
    set x [expr {$edge + $column * $column_pitch}]
    if {$index < 4} {
        set y $north_y
        set orient MX
    } else {
        set y $edge
        set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient
}

foreach inst [concat $tiles $queues $buffers] {
    $inst setPlacementStatus FIRM
}

puts ""
puts "Macros"
foreach inst [concat $tiles $queues $buffers] {
    set box [$inst getBBox]
    puts [format "  %-48s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ============================================================================
# Regions
# ============================================================================
# The placer would pull the triangle link's flops toward the buffer whose
# occupancy they count, and the stream outputs toward their queues. Regions
# at the spine's ends keep them beside their ports.
foreach entry $spine_regions {
    lassign $entry name patterns side length
    set length [dbu $length]
    if {$side eq "west"} {
        set x_lo $edge
        set x_hi [expr {$edge + $length}]
    } else {
        set x_hi [expr {$die_w - $edge}]
        set x_lo [expr {$x_hi - $length}]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_lo $spine_bottom $x_hi $north_y
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach member $patterns {
            if {[string match $member [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts [format "region %-14s %5d cells, x %.1f to %.1f um" $name $members [um $x_lo] [um $x_hi]]
    if {$members == 0} {
        error "region $name holds no cells"
    }
}

# ============================================================================
# Track check
# ============================================================================
# Every signal pin of a placed macro must sit on a track of its layer.
set off_track 0
foreach inst [concat $tiles $queues $buffers] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "VERTICAL"} {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set tracks [$grid getGridX]
        } else {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set tracks [$grid getGridY]
        }
        if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
            incr off_track
        }
    }
}
puts "Macro signal pins off their tracks: $off_track"
if {$off_track > 0} {
    error "$off_track macro pins are off their tracks"
}

# ============================================================================
# Rows and taps
# ============================================================================
tapcell \
    -distance       $tap_distance_um \
    -tapcell_master $kit_tap_cell \
    -endcap_master  $kit_tap_cell \
    -halo_width_x   $sram_halo_x_um \
    -halo_width_y   $sram_halo_y_um

# ============================================================================
# Pins
# ============================================================================
# Ports keep to the spine's height on the west and east edges, in ordered
# groups: fabric interface, core clock and scan, then the triangle link on
# the west, and one group a stream on the east.
proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        foreach name [lsort -dictionary $matched] {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

set pin_lo [expr {$spine_bottom + $row_h}]
set pin_hi [expr {$north_y - $row_h}]

proc edge_groups {side groups lo hi} {
    set total 0
    foreach group $groups {
        incr total [llength $group]
    }
    set top $hi
    foreach group $groups {
        set bottom [expr {$top - ($hi - $lo) * [llength $group] / $total}]
        set_io_pin_constraint -pin_names $group -region $side:[um $bottom]-[um $top] -group -order
        set top $bottom
    }
}

set west_groups {}
foreach patterns $west_pin_groups {
    lappend west_groups [ordered_ports $patterns]
}
edge_groups left $west_groups $pin_lo $pin_hi

set stamp_buses {}
foreach port [get_ports $east_pins] {
    regexp {^([^\[]+)} [get_full_name $port] - bus
    dict incr stamp_buses $bus
}
set east_groups {}
for {set stream 0} {$stream < 8} {incr stream} {
    set group {}
    foreach bus [lsort [dict keys $stamp_buses]] {
        set width [expr {[dict get $stamp_buses $bus] / 8}]
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend group "$bus\[[expr {$stream * $width + $bit}]\]"
        }
    }
    lappend east_groups $group
}
edge_groups right $east_groups $pin_lo $pin_hi

# Each stream's 50 pins take a fifth of the spine height, so pins may stand
# on neighbouring tracks.
place_pins \
    -hor_layers   $pin_layers \
    -ver_layers   M5 \
    -min_distance 1 \
    -min_distance_in_tracks \
    -exclude      top:* \
    -exclude      bottom:* \
    -exclude      left:0-[um $pin_lo] \
    -exclude      left:[um $pin_hi]-[um $die_h] \
    -exclude      right:0-[um $pin_lo] \
    -exclude      right:[um $pin_hi]-[um $die_h]

# ============================================================================
# Checkpoint
# ============================================================================
write_db $build/2_floorplan.odb
