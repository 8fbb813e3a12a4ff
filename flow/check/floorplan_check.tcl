# ----------------------------------------------------------------------------
# floorplan_check.tcl
# Holds the placed tile to its floorplan and scan targets
# ----------------------------------------------------------------------------
set database $::env(BUILD_DIR)/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS  $name  $detail"
    } else {
        puts "FAIL  $name  $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# ============================================================================
# Utilization
# ============================================================================
# The routed tile is sized for 54%. Placement with its repair must land
# below that and not far under the outline's scan netlist density of 46%.
set cell_area 0.0
set flops     0
set plain     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    switch -glob [$master getName] {
        SDFH* { incr flops }
        DFF*  { incr plain }
    }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {$utilization >= 42.0 && $utilization <= 54.0}] \
    [format "%.1f%% of the core, window 42 to 54%%" $utilization]

# ============================================================================
# Scan flops
# ============================================================================
# The port of a net, found back through buffers, or "" where logic drives it
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set unattached 0
set enables    [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set se [[$inst findITerm SE] getNet]
    if {![dict exists $enables $se]} {
        dict set enables $se [source_port $se]
    }
    if {[dict get $enables $se] ne "scan_en" || [[$inst findITerm SI] getNet] eq "NULL"} {
        incr unattached
    }
}
verdict scan_flops [expr {$flops > 0 && $plain == 0 && $unattached == 0}] \
    "$flops scan flops, $plain plain flops, $unattached with SE off scan_en or SI open"

# ============================================================================
# Scan chain
# ============================================================================
# The chain is traced from scan_in to scan_out, through buffers and
# inverters, from each flop's QN to the next one's SI. Every scan flop must
# be on it once, and no synchronizer flop may be.
proc chain_next {net} {
    set frontier [list $net]
    set visited  [dict create]
    set flops    {}
    set port     ""
    while {[llength $frontier] && [dict size $visited] < 4096} {
        set net      [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL" || [dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out"} {
                set port scan_out
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend frontier [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $flops] == 1 && $port eq ""} {
        return [list flop [lindex $flops 0]]
    }
    if {[llength $flops] == 0 && $port ne ""} {
        return [list port $port]
    }
    return [list none "[llength $flops] SI pins"]
}

set chain_flops 0
set chain_end   ""
set chain_seen  [dict create]
set chain_bad   0
set scan_in_term [$block findBTerm scan_in]
if {$scan_in_term ne "NULL"} {
    set net [$scan_in_term getNet]
    while {1} {
        lassign [chain_next $net] kind object
        if {$kind ne "flop"} {
            set chain_end $object
            break
        }
        if {[dict exists $chain_seen $object]} {
            set chain_end loop
            break
        }
        dict set chain_seen $object 1
        incr chain_flops
        if {[string match *sync_stage* [$object getName]]} {
            incr chain_bad
        }
        set net [[$object findITerm QN] getNet]
    }
}
verdict scan_chain [expr {$chain_end eq "scan_out" && $chain_flops == $flops && $chain_bad == 0}] \
    "$chain_flops of $flops scan flops from scan_in to [expr {$chain_end eq {} ? {nothing} : $chain_end}], $chain_bad synchronizer flops"

# ============================================================================
# Pins
# ============================================================================
# Every signal pin lies on the north edge on M5. Broadcast and configuration
# pins are west of the middle, stamp and credit pins east of it, and the
# clock within 2 um of the middle.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set east_patterns {st_* bc_credit bc_idle scan_out}
set west_patterns {bc_* cfg_* core_rst_n scan_en scan_in}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach pattern $east_patterns {
        if {[string match $pattern $name]} { set side east; break }
    }
    if {$side eq ""} {
        foreach pattern $west_patterns {
            if {[string match $pattern $name]} { set side west; break }
        }
    }
    if {$name eq "core_clk"} {
        set side middle
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr pins
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set ok [expr {[$box yMax] == [$die yMax] && [[$box getTechLayer] getName] eq "M5"}]
            switch $side {
                west    { set ok [expr {$ok && $x < $middle}] }
                east    { set ok [expr {$ok && $x > $middle}] }
                middle  { set ok [expr {$ok && abs($x - $middle) <= 2 * $dbu}] }
                default { set ok 0 }
            }
            if {!$ok} {
                lappend misplaced "$name at ([microns $x], [microns [$box yMin]]) on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict pin_sides [expr {$pins > 0 && [llength $misplaced] == 0}] \
    "$pins pins, misplaced: [expr {[llength $misplaced] ? [join $misplaced {, }] : {none}}]"

# ============================================================================
# M6 band
# ============================================================================
# The band's blockage covers the full width and at least a third of the M6
# tracks from the north edge, and no strap or wire of the tile enters it.
set m6           [$tech findLayer M6]
set m6_grid      [$block findTrackGrid $m6]
set track_ys     [$m6_grid getGridY]
set band_bottom  [$die yMax]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]
            && [$box yMax] >= [$die yMax]} {
        set band_bottom [expr {min($band_bottom, [$box yMin])}]
    }
}
set band_tracks 0
foreach y $track_ys {
    if {$y >= $band_bottom} {
        incr band_tracks
    }
}
verdict band_blockage [expr {3 * $band_tracks >= [llength $track_ys]}] \
    "$band_tracks of [llength $track_ys] M6 tracks from [microns $band_bottom] um"

# Every strap, wire and pin shape of the tile as {layer yMax}
set shapes {}
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend shapes [list [$box getTechLayer] [$box yMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            lappend shapes [list [$path_shape cget -layer] [[$path_shape cget -shape] yMax]]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$box getTechLayer] [$box yMax]]
        }
    }
}

set intruders 0
foreach shape $shapes {
    lassign $shape layer y
    if {$layer eq $m6 && $y > $band_bottom} {
        incr intruders
    }
}
verdict band_free [expr {$intruders == 0}] "$intruders M6 shapes of the tile in the band"

# ============================================================================
# Routing layers
# ============================================================================
# The tile routes on M1 to M6 and has nothing above.
set m6_level [$m6 getRoutingLevel]
set above 0
foreach shape $shapes {
    if {[[lindex $shape 0] getRoutingLevel] > $m6_level} {
        incr above
    }
}
set top_layer [$block getMaxRoutingLayer]
verdict routing_layers [expr {$above == 0 && $top_layer <= $m6_level}] \
    "$above shapes above M6, highest routing layer M$top_layer"

# ============================================================================
# Verdict
# ============================================================================
puts [expr {$failures ? "floorplan check failed: $failures" : "floorplan check passed"}]
exit [expr {$failures ? 1 : 0}]
