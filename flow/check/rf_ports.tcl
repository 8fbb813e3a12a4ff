# ----------------------------------------------------------------------------
# rf_ports.tcl
# Worst setup and hold through each register-file port
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl

set database $::env(DB)
set report   $::env(REPORT)
if {![file readable $database]} {
    puts "RF FAIL missing input $database"
    exit 1
}
read_db $database
source [file dirname [info script]]/../common/settings.tcl

set block [ord::get_db_block]

# ============================================================================
# Parasitics and clocks
# ============================================================================
# PARASITICS=spef reads the corner SPEF files beside the database
set parasitics placement
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "spef"} {
    set parasitics extracted
    foreach corner $corners {
        set spef [file rootname $database].$corner.spef
        if {![file readable $spef]} {
            puts "RF FAIL missing input $spef"
            exit 1
        }
        read_spef -corner $corner $spef
    }
} else {
    # Clock wires are estimated on M5, where the tree is built
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# A placed tile has no tree yet, and the clock port still drives registers,
# so its clock stays ideal
set clocks propagated
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        set clocks ideal
    }
}
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc constraints/rast_tile.func.sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Ports
# ============================================================================
# Synthesis flattens the storage into entries[230 e + b], with b up to 181
# written by W0 (edge values and steps) and the rest by W1 (box, tag and
# scale). Each entry half has its own clock gate. R0 and R1 share one
# address register and R2 and R3 another, so a read port is told apart by
# the registers its multiplexer tree feeds.
set storage   {}
set write_end [dict create W0 {} W1 {}]
set selects   {}
foreach inst [$block getInsts] {
    set raw  [$inst getName]
    set name [string map {\\ {}} $raw]
    if {[regexp {^entries\[(\d+)\]} $name -> index]} {
        lappend storage [sta::find_pin $raw/CLK]
        set port [expr {$index % 230 <= 181 ? "W0" : "W1"}]
        dict lappend write_end $port [sta::find_pin $raw/D]
    } elseif {[regexp {^u_storage\.g_entry\[\d+\]\.u_(edge|place)_gate\.} $name -> half]} {
        set port [expr {$half eq "edge" ? "W0" : "W1"}]
        dict lappend write_end $port [sta::find_pin $raw/ENA]
    } elseif {[regexp {^u_read_\w+\.select\[} $name]} {
        lappend selects [sta::find_pin $raw/CLK]
    }
}
if {[llength $storage] == 0 || [llength $selects] == 0} {
    puts "RF FAIL no register-file storage or address flops in $database"
    exit 1
}
set read_start [concat $storage $selects]

set read_patterns {
    R0 {u_walker.* block_*}
    R1 {u_rejecter.*}
    R2 {u_evaluator.a_pixel* u_evaluator.b_pixel*}
    R3 {u_evaluator.block_tag*}
}

# Endpoints reached from the storage, each given to exactly one read port.
# The address registers reach their own inputs through the load enable,
# and scan links reach the next flop's SI, and neither belongs to a port.
set read_end [dict create R0 {} R1 {} R2 {} R3 {}]
set stray {}
set reached [find_timing_paths -from $read_start -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $reached {
    set pin  [$path pin]
    set name [get_full_name [$pin instance]]
    set owner ""
    dict for {port patterns} $read_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set owner $port
            }
        }
    }
    if {[string match u_read_*.select* $name] || [regexp {/S[IE]$} [get_full_name $pin]]} {
        continue
    }
    if {$owner eq ""} {
        lappend stray [get_full_name $pin]
    } else {
        dict lappend read_end $owner $pin
    }
}

# ============================================================================
# Worst paths
# ============================================================================
# A port's endpoints can fall into more than one path group, so the path
# with the lowest slack is taken rather than the first one returned. The
# path is written out at once, because the next search frees it.
proc worst {corner delay from to} {
    set options [list -corner $corner -path_delay $delay -group_path_count 1]
    if {$from ne ""} {
        lappend options -from $from
    }
    if {$to ne ""} {
        lappend options -to $to
    }
    set worst_path ""
    foreach path [find_timing_paths {*}$options] {
        if {$worst_path eq "" || [$path slack] < [$worst_path slack]} {
            set worst_path $path
        }
    }
    if {$worst_path eq ""} {
        return {}
    }
    set start [get_full_name [[[$worst_path path] start_path] pin]]
    sta::redirect_string_begin
    sta::report_path_ends [list $worst_path]
    set text [sta::redirect_string_end]
    return [list [sta::time_sta_ui [$worst_path slack]] $start [get_full_name [$worst_path pin]] $text]
}

set failures {}
set rows {}
set details {}
foreach port {W0 W1 R0 R1 R2 R3} {
    if {[string match W* $port]} {
        set from ""
        set to   [dict get $write_end $port]
    } else {
        set from $read_start
        set to   [dict get $read_end $port]
    }
    if {[llength $to] == 0} {
        lappend failures "$port: no endpoint found"
        continue
    }
    foreach corner {ss ff} {
        set setup [worst $corner max $from $to]
        set hold  [worst $corner min $from $to]
        if {$setup eq "" || $hold eq ""} {
            lappend failures "$port at $corner: no constrained path"
            continue
        }
        lappend rows [list $port $corner {*}[lrange $setup 0 2] {*}[lrange $hold 0 2]]
        foreach {check result} [list setup $setup hold $hold] {
            if {[lindex $result 0] < 0.0} {
                lappend failures [format "%s %s at %s: %.1f ps" $port $check $corner [lindex $result 0]]
            }
        }
        # Setup closes at SS and hold at FF, so those paths are written out
        if {$corner eq "ss"} {
            dict set details "$port setup at ss" [lindex $setup 3]
        } else {
            dict set details "$port hold at ff" [lindex $hold 3]
        }
    }
}
if {[llength $stray] > 0} {
    lappend failures "[llength $stray] storage endpoints belong to no read port, first [lindex $stray 0]"
}

# Worst paths of the whole tile, for the port nearest to them
set tile_setup [worst ss max "" ""]
set tile_hold  [worst ff min "" ""]
if {$tile_setup eq "" || $tile_hold eq ""} {
    lappend failures "no constrained path in the tile"
}

# ============================================================================
# Table
# ============================================================================
set table [list [format "%-4s %-6s %9s %9s  %s" port corner "setup ps" "hold ps" "worst setup path / worst hold path"]]
foreach row $rows {
    lassign $row port corner setup setup_from setup_to hold hold_from hold_to
    lappend table [format "%-4s %-6s %9.1f %9.1f  %s -> %s" $port $corner $setup $hold $setup_from $setup_to]
    lappend table [format "%-4s %-6s %9s %9s  %s -> %s" "" "" "" "" $hold_from $hold_to]
}

set nearest {}
foreach {check corner column tile} [list setup ss 2 $tile_setup hold ff 5 $tile_hold] {
    if {$tile eq ""} {
        continue
    }
    set best ""
    foreach row $rows {
        if {[lindex $row 1] eq $corner && ($best eq "" || [lindex $row $column] < [lindex $best $column])} {
            set best $row
        }
    }
    set line [format "tile worst %s at %s %9.1f ps  %s -> %s" $check $corner {*}[lrange $tile 0 2]]
    if {$best ne ""} {
        set margin [expr {[lindex $best $column] - [lindex $tile 0]}]
        if {$margin < 0.05} {
            append line [format "\n  set by register-file port %s" [lindex $best 0]]
        } else {
            append line [format "\n  nearest register-file port %s at %.1f ps, %.1f ps above it" \
                [lindex $best 0] [lindex $best $column] $margin]
        }
    }
    lappend nearest $line
}

set header "register-file ports of $database, $parasitics parasitics, $clocks clocks, func mode"
set file [open $report w]
puts $file "$header\n"
puts $file [join $table \n]
puts $file "\n[join $nearest \n]"
dict for {title text} $details {
    puts $file "\n[string repeat = 76]\n$title\n[string repeat = 76]\n$text"
}
close $file

puts $header
puts [join $table \n]
puts [join $nearest \n]

# Startpoint, endpoint, logic depth and slack of each written path
dict for {title text} $details {
    set lines [split $text \n]
    set cells [llength [lsearch -all -regexp $lines {^\s+[-0-9.]+\s+[-0-9.]+ [v^] \S+/\S+ \(}]]
    puts "$title, $cells pins on the path"
    set shown {}
    foreach line $lines {
        if {[regexp {^(Startpoint|Endpoint):|data arrival time|data required time|slack \(} $line key]
                && $key ni $shown} {
            lappend shown $key
            puts "    [string trim $line]"
        }
    }
}
foreach failure $failures {
    puts "  $failure"
}
puts [expr {[llength $failures] ? "RF FAIL" : "RF PASS"}]
exit [expr {[llength $failures] ? 1 : 0}]
