# ----------------------------------------------------------------------------
# readback.tcl
# Hand-off views of one level loaded as a user would
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/kit.tcl

set level    $::env(LEVEL)
set mode     $::env(MODE)
set views    $::env(HANDOFF_DIR)
set corners  $::env(CORNERS)
set tile_dir $views/rast_tile
set here     $views/$level
set failures 0
set_thread_count $::env(THREADS)

source $kit_dir/liberty_suppressions.tcl

# The kit describes some XOR arcs with other timing groups at FF than at SS
suppress_message STA 1111

proc fail {text} {
    global level mode failures
    incr failures
    puts "READBACK FAIL $level $mode: $text"
}

proc note {text} {
    global level mode
    puts "READBACK      $level $mode: $text"
}

# Output of a command as a string, with its error caught. The logger's
# redirect takes both the OpenROAD messages and the timer's reports.
proc capture {command output_name} {
    upvar 1 $output_name output
    utl::redirectStringBegin
    set status [catch {uplevel 1 $command} result]
    set output [utl::redirectStringEnd]
    if {$status} {
        append output "\n$result"
    }
    return $status
}

# A view is read only if it is there, and any error or warning of its
# reader counts as unreadable
proc load {name path command} {
    global views
    set label [string map [list $views/ ""] $path]
    if {![file readable $path]} {
        fail "$name missing ($label)"
        return 0
    }
    set status [capture [list {*}$command $path] output]
    set messages [regexp -all -inline -line {^.*(?:ERROR|Error|WARNING).*$} $output]
    if {$status || [llength $messages]} {
        set first [lindex [concat $messages [list [string trim $output]]] 0]
        fail "$name unreadable ($label): $first"
        return 0
    }
    return 1
}

# ============================================================================
# Tile views
# ============================================================================
# Abstract: outline, pins on the spine edge and the open M6 band. Returns
# the signal pins.
proc read_tile_abstract {} {
    global tile_dir
    if {![load "tile LEF" $tile_dir/rast_tile.lef read_lef]} {
        return {}
    }
    set db     [ord::get_db]
    set master [$db findMaster rast_tile]
    if {$master eq "NULL"} {
        fail "tile LEF holds no macro rast_tile"
        return {}
    }
    set dbu    [[$db getTech] getDbUnitsPerMicron]
    set height [$master getHeight]

    set pins     {}
    set off_edge {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend pins [$mterm getName]
        if {[[$mterm getBBox] yMax] != $height} {
            lappend off_edge [$mterm getName]
        }
    }

    # M6 is open above the highest M6 shape of the abstract
    set m6     [[$db getTech] findLayer M6]
    set m6_top 0
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $m6} {
            set m6_top [expr {max($m6_top, [$obstruction yMax])}]
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m6} {
                    set m6_top [expr {max($m6_top, [$box yMax])}]
                }
            }
        }
    }
    set band [expr {$height - $m6_top}]

    note [format "tile LEF: %s %.3f x %.3f um, %d signal pins, M6 open over the top %.3f um" \
        [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {$height / double($dbu)}] \
        [llength $pins] [expr {$band / double($dbu)}]]
    if {[$master getType] ne "BLOCK"} {
        fail "tile LEF macro is of class [$master getType], not BLOCK"
    }
    if {[llength $off_edge]} {
        fail "[llength $off_edge] tile pins off the north edge, first [lindex $off_edge 0]"
    }
    if {$band < $height / 3 - [$m6 getPitch]} {
        fail [format "M6 band %.3f um, less than a third of the tile" [expr {$band / double($dbu)}]]
    }
    return [lsort $pins]
}

# Timing views, one a corner, each with the abstract's pins. Bus names are
# dropped, so that bits and single pins remain.
proc read_tile_liberty {lef_pins} {
    global tile_dir corners
    foreach corner $corners {
        if {![load "tile Liberty $corner" $tile_dir/rast_tile.$corner.lib [list read_liberty -corner $corner]]} {
            continue
        }
        set cell [get_lib_cells -quiet rast_tile_$corner/rast_tile]
        if {$cell eq ""} {
            fail "tile Liberty $corner holds no cell rast_tile_$corner/rast_tile"
            continue
        }
        set names {}
        foreach pin [get_lib_pins -of_objects $cell] {
            set name [get_name $pin]
            if {$name ni {VDD VSS}} {
                lappend names $name
            }
        }
        set bits {}
        foreach name $names {
            if {[lsearch -glob $names "$name\\\[*"] < 0} {
                lappend bits $name
            }
        }
        note "tile Liberty $corner: [llength $bits] pins"
        if {$lef_pins ne "" && [lsort $bits] ne $lef_pins} {
            fail "tile Liberty $corner pins differ from the tile LEF"
        }
    }
}

# ============================================================================
# Kit
# ============================================================================
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
if {$level eq "rast_top"} {
    foreach lef $kit_macro_lefs {
        read_lef $lef
    }
}

define_corners {*}$corners
foreach corner $corners {
    foreach lib [kit_libs [string toupper $corner]] {
        read_liberty -corner $corner $lib
    }
    if {$level eq "rast_top"} {
        foreach lib $kit_macro_libs {
            read_liberty -corner $corner $lib
        }
    }
}

# The top links its tiles against their views. The tile's own netlist is
# linked ahead of them, because a Liberty cell with the design's name makes
# the link ask for that cell at every corner.
if {$level eq "rast_top"} {
    read_tile_liberty [read_tile_abstract]
}

# ============================================================================
# Netlist
# ============================================================================
if {![load "netlist" $here/$level.v read_verilog]} {
    puts "READBACK FAIL $level $mode: $failures checks failed"
    exit 1
}
if {[capture {link_design $level} output]} {
    set errors [regexp -all -inline -line {^.*ERROR.*$} $output]
    fail "netlist does not link: [lindex [concat $errors [list [string trim $output]]] 0]"
    puts "READBACK FAIL $level $mode: $failures checks failed"
    exit 1
}

# Every master but fill, decap and taps must have a timing model
set unlinked {}
set masters  {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] [[$inst getMaster] getType]
}
dict for {name type} $masters {
    if {$type in {CORE_SPACER CORE_WELLTAP}} continue
    if {[get_lib_cells -quiet */$name] eq ""} {
        lappend unlinked $name
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] masters without a Liberty cell, first [lindex $unlinked 0]"
}

if {$level eq "rast_tile"} {
    set ports {}
    foreach port [get_ports *] {
        lappend ports [get_full_name $port]
    }
    set ports [lsort $ports]
    note "netlist: [llength [get_cells *]] instances, [llength $ports] ports"
} else {
    set tiles  [get_cells -quiet -filter "ref_name == rast_tile" *]
    set srams  [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *]
    note "netlist: [llength [get_cells *]] instances, [llength $tiles] tiles, [llength $srams] SRAMs"
    if {[llength $tiles] != 8 || [llength $srams] != 12} {
        fail "[llength $tiles] tiles and [llength $srams] SRAMs, 8 and 12 expected"
    }
}

# ============================================================================
# Parasitics
# ============================================================================
# A SPEF that does not parse or names what the netlist lacks fails in the
# read. Drivers without parasitics count only where their net reaches a
# load, so that open outputs (clock tree load cells) do not fail it.
set spef_read 0
foreach corner $corners {
    incr spef_read [load "SPEF $corner" $here/$level.$corner.spef [list read_spef -corner $corner]]
}
if {$spef_read} {
    capture {report_parasitic_annotation -report_unannotated} annotation
    set kind        ""
    set partial     -1
    set unannotated {}
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
            if {$kind ne "unannotated"} {
                set partial $count
            }
            continue
        }
        if {$kind eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
            set pin [get_pins -quiet $driver]
            if {$pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
            } else {
                set net [get_nets -quiet $driver]
            }
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                lappend unannotated $driver
            }
        }
    }
    if {$partial < 0} {
        fail "parasitic annotation report unreadable"
    } else {
        note "SPEF: [llength $unannotated] loaded drivers without parasitics, $partial partial"
        if {[llength $unannotated] || $partial} {
            fail "SPEF leaves [llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
        }
    }
}

# ============================================================================
# Constraints
# ============================================================================
# The written constraints must time the netlist as the source constraints
# timed the final database, corner by corner.
if {[load "SDC $mode" $here/$level.$mode.sdc read_sdc]} {
    set expected {}
    set slack_file $views/logs/$level.$mode.slack
    if {[file readable $slack_file]} {
        set file [open $slack_file]
        foreach line [split [read $file] \n] {
            if {[regexp {^(\S+) setup (\S+) hold (\S+)$} $line -> corner setup hold]} {
                dict set expected $corner [list $setup $hold]
            }
        }
        close $file
    }
    foreach corner $corners {
        set setup [sta::worst_slack -max -corner $corner]
        set hold  [sta::worst_slack -min -corner $corner]
        note [format "SDC %s at %s: setup %.3f ps, hold %.3f ps" $mode $corner $setup $hold]
        if {![dict exists $expected $corner]} {
            fail "no slack of the source constraints at $corner in logs/$level.$mode.slack"
            continue
        }
        lassign [dict get $expected $corner] source_setup source_hold
        if {abs($setup - $source_setup) > 0.05 || abs($hold - $source_hold) > 0.05} {
            fail [format "SDC %s at %s gives %.3f / %.3f ps, the source constraints %.3f / %.3f ps" \
                $mode $corner $setup $hold $source_setup $source_hold]
        }
    }
}

# ============================================================================
# Tile views against the tile netlist
# ============================================================================
if {$level eq "rast_tile"} {
    set lef_pins [read_tile_abstract]
    read_tile_liberty $lef_pins
    if {$lef_pins ne "" && $ports ne $lef_pins} {
        fail "netlist ports differ from the tile LEF pins"
    }
}

# ============================================================================
# Verdict
# ============================================================================
if {$failures} {
    puts "READBACK FAIL $level $mode: $failures checks failed"
    exit 1
}
puts "READBACK PASS $level $mode"
