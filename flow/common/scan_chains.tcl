# ----------------------------------------------------------------------------
# scan_chains.tcl
# Scan chains stitched by placement
# ----------------------------------------------------------------------------
# Sourced after global placement, with the SDC read so that each flop's clock
# is known. Usage:
#
#   scan_chain_stitch NAME CLOCK FILTER SCAN_IN SCAN_OUT
#   scan_chains_write FILE
#
# A chain takes every scan flop (a cell with SI and SE) whose instance name
# matches the glob FILTER and whose clock pin sees CLOCK alone. Synchronizer
# flops (names containing sync_stage) are never taken. The ASAP7 scan flop
# has only QN, so every stage of a chain inverts the shifted data.

set scan_chain_order [dict create]
set scan_port_buffer BUFx2_ASAP7_75t_L

# ============================================================================
# Helpers
# ============================================================================
proc scan_inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                 [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                 [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net on an instance pin, created if the pin is unconnected
proc scan_pin_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc scan_add_buffer {block name input_net output_net location} {
    global scan_port_buffer
    set master [[ord::get_db] findMaster $scan_port_buffer]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# ============================================================================
# Selection
# ============================================================================
proc scan_chain_flops {block clock filter} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
            continue
        }
        set name [$inst getName]
        if {[string match *sync_stage* $name] || ![string match $filter $name]} {
            continue
        }
        set clocks {}
        foreach found [get_property [sta::find_pin $name/CLK] clocks] {
            lappend clocks [get_full_name $found]
        }
        if {$clocks ne [list $clock]} {
            continue
        }
        lappend flops $inst
    }
    return $flops
}

# ============================================================================
# Order
# ============================================================================
# Flops are taken strip by strip, each strip one way and the next the other.
# Strips run across the line from the scan input to the scan output and are
# taken from the input's side, so an even count ends the chain on the side
# where it began. The strip width sqrt(2 A / n) keeps the links short.
proc scan_chain_order_flops {flops in_point out_point} {
    set xs {}
    set ys {}
    set points [dict create]
    foreach inst $flops {
        set point [scan_inst_center $inst]
        dict set points $inst $point
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set x_low  [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low  [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]

    # Strip axis and the direction of travel
    lassign $in_point in_x in_y
    lassign $out_point out_x out_y
    if {abs($out_x - $in_x) >= abs($out_y - $in_y)} {
        set across 0
        set along  1
        set span   [expr {$x_high - $x_low + 1}]
        set start  [expr {abs($in_x - $x_low) <= abs($in_x - $x_high) ? "low" : "high"}]
        set first  [expr {abs($in_y - $y_low) <= abs($in_y - $y_high) ? "low" : "high"}]
        set origin $x_low
    } else {
        set across 1
        set along  0
        set span   [expr {$y_high - $y_low + 1}]
        set start  [expr {abs($in_y - $y_low) <= abs($in_y - $y_high) ? "low" : "high"}]
        set first  [expr {abs($in_x - $x_low) <= abs($in_x - $x_high) ? "low" : "high"}]
        set origin $y_low
    }
    set area   [expr {double($x_high - $x_low + 1) * ($y_high - $y_low + 1)}]
    set width  [expr {sqrt(2.0 * $area / [llength $flops])}]
    set strips [expr {max(2, 2 * int(round($span / $width / 2.0)))}]
    set width  [expr {double($span) / $strips}]

    set members [dict create]
    dict for {inst point} $points {
        set strip [expr {min($strips - 1, int(([lindex $point $across] - $origin) / $width))}]
        if {$start eq "high"} {
            set strip [expr {$strips - 1 - $strip}]
        }
        dict lappend members $strip [list [lindex $point $along] $inst]
    }

    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        if {![dict exists $members $strip]} {
            continue
        }
        set rising [expr {($first eq "low") == ($strip % 2 == 0)}]
        set sorted [lsort -integer -index 0 [dict get $members $strip]]
        if {!$rising} {
            set sorted [lreverse $sorted]
        }
        foreach entry $sorted {
            lappend order [lindex $entry 1]
        }
    }
    return $order
}

# ============================================================================
# Stitching
# ============================================================================
proc scan_chain_stitch {name clock filter scan_in scan_out} {
    global scan_chain_order
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set in_port  [$block findBTerm $scan_in]
    set out_port [$block findBTerm $scan_out]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan chain $name: port $scan_in or $scan_out not found"
    }
    set flops [scan_chain_flops $block $clock $filter]
    if {[llength $flops] < 2} {
        error "scan chain $name: [llength $flops] flops on $clock match $filter"
    }
    set in_point  [scan_port_center $in_port]
    set out_point [scan_port_center $out_port]
    set order [scan_chain_order_flops $flops $in_point $out_point]

    # Scan input through a buffer at its pin
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block $scan_in]
        $in_port connect $in_net
    }
    set head_net [odb::dbNet_create $block ${name}_scan_head]
    scan_add_buffer $block ${name}_scan_in_buffer $in_net $head_net $in_point

    # Links from each QN to the next SI
    set previous $head_net
    set length   0
    set last_point $in_point
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [scan_pin_net $block [$inst findITerm QN] ${name}_scan_[$inst getName]]
        set point [scan_inst_center $inst]
        set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0])
                                   + abs([lindex $point 1] - [lindex $last_point 1])}]
        set last_point $point
    }
    if {[string match *sync_stage* [[lindex $order end] getName]]} {
        error "scan chain $name ends on a synchronizer"
    }

    # Scan output: the tie cell that held it low is removed, and the port
    # is driven from the last QN through a buffer at its pin
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            continue
        }
        set driver [$iterm getInst]
        if {![string match TIE* [[$driver getMaster] getName]]} {
            error "scan chain $name: $scan_out is driven by [$driver getName], not a tie cell"
        }
        $iterm disconnect
        set loaded 0
        foreach other [$driver getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                set loaded 1
            }
        }
        if {!$loaded} {
            odb::dbInst_destroy $driver
        }
    }
    foreach iterm [$out_net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            error "scan chain $name: $scan_out also feeds [[$iterm getInst] getName]"
        }
    }
    scan_add_buffer $block ${name}_scan_out_buffer $previous $out_net $out_point
    set length [expr {$length + abs([lindex $out_point 0] - [lindex $last_point 0])
                               + abs([lindex $out_point 1] - [lindex $last_point 1])}]

    dict set scan_chain_order $name $order
    puts [format "scan chain %s: %d flops on %s from %s to %s, %.0f um of links" \
        $name [llength $order] $clock $scan_in $scan_out [expr {$length / double($dbu)}]]
    return [llength $order]
}

# One line a flop: chain, index from the scan input, and the instance name
# as the netlist has it, without escapes
proc scan_chains_write {file_name} {
    global scan_chain_order
    set file [open $file_name w]
    dict for {name order} $scan_chain_order {
        set index 0
        foreach inst $order {
            puts $file "$name $index [string map {\\ {}} [$inst getName]]"
            incr index
        }
    }
    close $file
}
