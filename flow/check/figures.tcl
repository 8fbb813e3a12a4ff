# ----------------------------------------------------------------------------
# figures.tcl
# Floorplan, Vt and clock figures against their targets
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl

set database $::env(DB)
set report   $::env(REPORT)
if {![file readable $database]} {
    puts "FIGURES FAIL missing input $database"
    exit 1
}
read_db $database
source [file dirname [info script]]/../common/settings.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Groups to run, all by default, each where its level has it
set sections {utilization vt pins channels band clock}
if {[info exists ::env(SECTIONS)] && $::env(SECTIONS) ne ""} {
    set sections $::env(SECTIONS)
}
if {$level eq "rast_tile"} {
    set sections [lsearch -all -inline -not -regexp $sections {^(channels|band)$}]
} else {
    set sections [lsearch -all -inline -not -exact $sections utilization]
}

set rows     {}
set notes    {}
set failures 0

# One table row: figure, measured value, bar, and whether it is met
proc figure {name value bar met} {
    global rows failures
    set verdict [expr {$met ? "met" : "MISSED"}]
    if {!$met} {
        incr failures
    }
    lappend rows [format "%-38s %-36s %-34s %s" $name $value $bar $verdict]
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc is_physical {master} {
    return [expr {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# ============================================================================
# Utilization
# ============================================================================
# The tile outline is sized for 54% once routed, within the half point that
# the specification allows. A routed tile above that has lost the read-port
# wiring margin, and one below it has an outline larger than the logic needs.
if {"utilization" in $sections} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_physical $master]} {
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    figure "utilization" [format "%.1f %%" $utilization] "53.5 to 54.5 %" \
        [expr {$utilization >= 53.5 && $utilization <= 54.5}]
}

# ============================================================================
# Vt mix
# ============================================================================
# Logic cells of this level alone, without taps, fill, decap and blocks
if {"vt" in $sections} {
    set cells 0
    set slvt  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_physical $master]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
    figure "SLVT share of $level cells" [format "%.1f %% of %d" $share $cells] "at most 32 %" \
        [expr {$cells > 0 && $share <= 32.0}]
}

# ============================================================================
# Pin sides
# ============================================================================
# Centre of every shape of a port or an instance pin
proc pin_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc tiles_of {block} {
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "rast_tile"} {
            lappend tiles $inst
        }
    }
    return $tiles
}

# The edge of a tile instance that its pins face, from its orientation
proc spine_edge {inst} {
    return [expr {[$inst getOrient] in {MX R180} ? "south" : "north"}]
}

if {"pins" in $sections && $level eq "rast_tile"} {
    set off 0
    set pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach box [pin_boxes $bterm] {
            incr pins
            if {[lindex $box 3] != [$die yMax]} {
                incr off
            }
        }
    }
    figure "tile pins on the spine edge" "$off of $pins off the north edge" "none off" \
        [expr {$pins > 0 && $off == 0}]
}

if {"pins" in $sections && $level eq "rast_top"} {
    set tiles [tiles_of $block]
    set south_top    [$die yMin]
    set north_bottom [$die yMax]
    foreach inst $tiles {
        set box [$inst getBBox]
        if {[spine_edge $inst] eq "north"} {
            set south_top [expr {max($south_top, [$box yMax])}]
        } else {
            set north_bottom [expr {min($north_bottom, [$box yMin])}]
        }
    }

    # Ports by edge, within the spine's height
    set west_patterns {tri_* ahb_* core_clk fabric_clk core_rst_n fabric_rst_n scan_*}
    set east_patterns {stamp_*}
    foreach side {west east} {
        set off 0
        set pins 0
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set wanted 0
            foreach pattern [set ${side}_patterns] {
                if {[string match $pattern $name]} {
                    set wanted 1
                }
            }
            if {!$wanted} {
                continue
            }
            foreach box [pin_boxes $bterm] {
                lassign $box x_lo y_lo x_hi y_hi
                incr pins
                set on_edge [expr {$side eq "west" ? $x_lo == [$die xMin] : $x_hi == [$die xMax]}]
                set centre [expr {($y_lo + $y_hi) / 2}]
                if {!$on_edge || $centre < $south_top || $centre > $north_bottom} {
                    incr off
                }
            }
        }
        figure "top ports on the $side edge" "$off of $pins elsewhere" "none elsewhere" \
            [expr {$pins > 0 && $off == 0}]
    }

    # Every tile pin on the tile's spine-facing edge
    set off 0
    set pins 0
    foreach inst $tiles {
        set box  [$inst getBBox]
        set edge [expr {[spine_edge $inst] eq "north" ? [$box yMax] : [$box yMin]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            incr pins
            set pin [$iterm getBBox]
            if {[$pin yMin] > $edge || [$pin yMax] < $edge} {
                incr off
            }
        }
    }
    figure "tile pins facing the spine" "$off of $pins elsewhere, [llength $tiles] tiles" "none elsewhere" \
        [expr {[llength $tiles] == 8 && $pins > 0 && $off == 0}]
}

# ============================================================================
# Channels
# ============================================================================
# Tiles stand in two rows of four. The gap between neighbours in a row is a
# channel, which must be at most 12 um wide and hold only repeaters, taps
# and fill. SRAMs must lie clear of every tile and channel.
if {"channels" in $sections} {
    set tiles [tiles_of $block]
    set row_of [dict create]
    foreach inst $tiles {
        dict lappend row_of [spine_edge $inst] $inst
    }

    set widest  0
    set narrow  ""
    set channel_boxes {}
    dict for {row members} $row_of {
        set ordered {}
        foreach inst $members {
            lappend ordered [list [[$inst getBBox] xMin] $inst]
        }
        set ordered [lsort -integer -index 0 $ordered]
        for {set i 1} {$i < [llength $ordered]} {incr i} {
            set west [[lindex $ordered [expr {$i - 1}] 1] getBBox]
            set east [[lindex $ordered $i 1] getBBox]
            set gap  [expr {[$east xMin] - [$west xMax]}]
            set widest [expr {max($widest, $gap)}]
            if {$narrow eq "" || $gap < $narrow} {
                set narrow $gap
            }
            lappend channel_boxes [list [$west xMax] [expr {max([$west yMin], [$east yMin])}] \
                                        [$east xMin] [expr {min([$west yMax], [$east yMax])}]]
        }
    }
    figure "channels between tiles" \
        [format "%.3f to %.3f um, %d" [um $narrow] [um $widest] [llength $channel_boxes]] \
        "0 to 12 um, 6 channels" \
        [expr {[llength $channel_boxes] == 6 && $narrow >= 0 && [um $widest] <= 12.0}]

    # Cells in the channels
    set others 0
    set repeaters 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach channel $channel_boxes {
            lassign $channel x_lo y_lo x_hi y_hi
            if {[$box xMax] > $x_lo && [$box xMin] < $x_hi && [$box yMax] > $y_lo && [$box yMin] < $y_hi} {
                if {[regexp {^(BUF|INV|HB|TAPCELL|FILLER|DECAP)} [$master getName]]} {
                    incr repeaters
                } else {
                    incr others
                }
                break
            }
        }
    }
    figure "channel cells other than repeaters" "$others, beside $repeaters repeaters and fill" "none" \
        [expr {$others == 0}]

    # Tiles against the die edge
    set edges {}
    foreach inst $tiles {
        set box [$inst getBBox]
        lappend edges [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
            [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]
    }
    set nearest [tcl::mathfunc::min {*}$edges]
    figure "tiles to die edge, nearest" [format "%.3f um" [um $nearest]] "inside the die" \
        [expr {$nearest >= 0}]

    # SRAMs against tiles and channels
    set clear ""
    set overlaps 0
    set srams 0
    foreach inst [$block getInsts] {
        if {![string match fakeregfile* [[$inst getMaster] getName]]} {
            continue
        }
        incr srams
        set box [$inst getBBox]
        foreach tile $tiles {
            set tile_box [$tile getBBox]
            set dx [expr {max([$tile_box xMin] - [$box xMax], [$box xMin] - [$tile_box xMax], 0)}]
            set dy [expr {max([$tile_box yMin] - [$box yMax], [$box yMin] - [$tile_box yMax], 0)}]
            set distance [expr {max($dx, $dy)}]
            if {$dx == 0 && $dy == 0} {
                incr overlaps
            }
            if {$clear eq "" || $distance < $clear} {
                set clear $distance
            }
        }
        foreach channel $channel_boxes {
            lassign $channel x_lo y_lo x_hi y_hi
            if {[$box xMax] > $x_lo && [$box xMin] < $x_hi && [$box yMax] > $y_lo && [$box yMin] < $y_hi} {
                incr overlaps
            }
        }
    }
    figure "SRAMs to tiles, nearest" [format "%.3f um, %d SRAMs" [um $clear] $srams] \
        "12 SRAMs clear of tiles, channels" [expr {$srams == 12 && $overlaps == 0}]
}

# ============================================================================
# M6 band
# ============================================================================
# The tile keeps M6 free in a band along its spine edge, where its abstract
# has no M6 obstruction. Top wires over a tile may use M6 only inside that
# band, which must hold at least a third of the tile's M6 tracks.
if {"band" in $sections} {
    set m6      [$tech findLayer M6]
    set tiles   [tiles_of $block]
    set master  [[lindex $tiles 0] getMaster]
    set height  [$master getHeight]
    set width   [$master getWidth]

    # Band in the master's frame, from the obstructions that span its width
    set covered 0
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m6 && [$box xMin] <= 0 && [$box xMax] >= $width && [$box yMin] <= 0} {
            set covered [expr {max($covered, [$box yMax])}]
        }
    }
    set band_height [expr {$height - $covered}]

    # Tracks are counted to the nearest whole pitch: the band starts half a
    # pitch below its first track, so whole-pitch division undercounts both
    # (m04: 396 of 1,189 where the tile's grid has 397 of 1,190)
    set m6_pitch    [$m6 getPitch]
    set band_tracks [expr {int(round(double($band_height) / $m6_pitch))}]
    set all_tracks  [expr {int(round(double($height) / $m6_pitch))}]
    figure "M6 band of the tile" [format "%.3f um, %d of %d tracks" [um $band_height] $band_tracks $all_tracks] \
        "a third of the tracks" [expr {3 * $band_tracks >= $all_tracks}]

    # Band of each instance
    set bands {}
    foreach inst $tiles {
        set box [$inst getBBox]
        if {[spine_edge $inst] eq "north"} {
            set band [list [$box xMin] [expr {[$box yMax] - $band_height}] [$box xMax] [$box yMax]]
        } else {
            set band [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $band_height}]]
        }
        lappend bands [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $band]
    }

    # Top signal wires on M6 over the tiles
    set inside   0
    set outside  0
    set length   0
    set tracks   [dict create]
    set segments 0
    set path_iterator [odb::dbWirePathItr]
    set path          [odb::dbWirePath]
    set path_shape    [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                incr segments
                if {[$path_shape cget -layer] ne $m6} {
                    continue
                }
                set shape [$path_shape cget -shape]
                foreach entry $bands {
                    lassign [lindex $entry 0] x_lo y_lo x_hi y_hi
                    if {[$shape xMax] <= $x_lo || [$shape xMin] >= $x_hi || [$shape yMax] <= $y_lo || [$shape yMin] >= $y_hi} {
                        continue
                    }
                    lassign [lindex $entry 1] band_x_lo band_y_lo band_x_hi band_y_hi
                    # A spine wire may overhang the tile's edge beside the band by
                    # part of its width; only a reach into the covered part counts.
                    if {[$shape yMin] < $band_y_lo && $band_y_lo > $y_lo ||
                        [$shape yMax] > $band_y_hi && $band_y_hi < $y_hi} {
                        incr outside
                    } else {
                        incr inside
                        set length [expr {$length + min([$shape xMax], $x_hi) - max([$shape xMin], $x_lo)}]
                        dict set tracks [list [lindex $entry 0] [expr {([$shape yMin] + [$shape yMax]) / 2}]] 1
                    }
                }
            }
        }
    }
    if {$segments == 0} {
        figure "top M6 wires over the tiles" "no routing in $database" "routed database" 0
    } else {
        set used [expr {[dict size $tracks] / double([llength $tiles])}]
        figure "top M6 wires in the bands" \
            [format "%d, %.0f um, %.0f of %d tracks a tile" $inside [um $length] $used $band_tracks] \
            "within the band" [expr {$used <= $band_tracks}]
        figure "top M6 wires outside the bands" "$outside over the tiles" "none" [expr {$outside == 0}]
    }
}

# ============================================================================
# Clock skew and insertion delay
# ============================================================================
# Latency from the clock port to every register clock pin, with the tree
# propagated. A clock port that still drives registers or clock gates
# directly has no tree.
proc latency_lines {clock corner} {
    sta::redirect_string_begin
    set status [catch {report_clock_latency -clocks [get_clocks $clock] -scenes $corner -digits 1} message]
    set text [sta::redirect_string_end]
    if {$status} {
        return [list error $message]
    }
    if {![regexp {\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*\n\s*([-\d.]+)\s+skew} $text -> low high skew]} {
        return [list error "unreadable report"]
    }
    regexp {network latency (\S+)\n\s+[-\d.]+ network latency (\S+)} $text -> early late
    return [list ok $low $high $skew $early $late]
}

if {"clock" in $sections} {
    read_sdc constraints/$level.func.sdc
    set_propagated_clock [all_clocks]
    # PARASITICS=spef reads the corner SPEF files beside the database
    set parasitics placement
    if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "spef"} {
        set parasitics spef
        foreach corner $corners {
            set spef [file rootname $database].$corner.spef
            if {![file readable $spef]} {
                puts "FIGURES FAIL missing input $spef"
                exit 1
            }
            read_spef -corner $corner $spef
        }
    } else {
        # Clock wires are estimated on M5, where both levels build their trees
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }

    set clock_names {}
    foreach clock_object [all_clocks] {
        lappend clock_names [get_name $clock_object]
    }
    foreach clock [lsort $clock_names] {
        set port  [$block findBTerm $clock]
        set sinks 0
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
            foreach iterm [[$port getNet] getITerms] {
                if {[[[$iterm getInst] getMaster] isSequential]} {
                    incr sinks
                }
            }
        }
        if {$sinks > 0} {
            figure "$clock tree" "$sinks registers on the port net" "a built tree" 0
            continue
        }
        foreach corner $corners {
            lassign [latency_lines $clock $corner] status low high skew early late
            if {$status ne "ok"} {
                figure "$clock insertion at $corner" $low "a readable report" 0
                continue
            }
            figure "$clock insertion at $corner ($parasitics)" "$low to $high ps" "none specified" 1
            figure "$clock skew at $corner ($parasitics)" "$skew ps" "none specified" 1
            lappend notes "$clock at $corner: earliest sink $early, latest $late"
        }
    }
}

# ============================================================================
# Table
# ============================================================================
set table [linsert $rows 0 [format "%-38s %-36s %-34s %s" figure measured bar verdict]]
set file [open $report w]
puts $file "$level figures from $database\n"
puts $file [join $table \n]
if {[llength $notes] > 0} {
    puts $file "\n[join $notes \n]"
}
close $file
puts [join $table \n]
puts [expr {$failures ? "FIGURES FAIL $failures missed" : "FIGURES PASS"}]
exit [expr {$failures ? 1 : 0}]
