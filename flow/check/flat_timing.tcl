# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with every tile copy
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/kit.tcl

set corner     $::env(CORNER)
set mode       $::env(MODE)

# PARASITICS=none times placed netlists, which have no SPEF yet
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set report     $::env(REPORT)
set failures   {}

# Output of a command as a string. Unlike with_output_to_variable, the
# command runs in the caller's scope and its errors are not swallowed.
proc capture {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} result]
    set output [sta::redirect_string_end]
    if {$status} {
        error $result
    }
    return $output
}

proc require {path} {
    if {![file readable $path]} {
        puts "FLAT FAIL missing input $path"
        exit 1
    }
}

# ============================================================================
# Inputs
# ============================================================================
set corner_libs [dict get {ss SS ff FF} $corner]
set sdc         constraints/rast_top.$mode.sdc
set inputs      [list $::env(TOP_NETLIST) $::env(TILE_NETLIST) $sdc {*}[kit_libs $corner_libs] {*}$kit_macro_libs]
if {$parasitics eq "spef"} {
    lappend inputs $::env(TOP_SPEF) $::env(TILE_SPEF)
}
foreach path $inputs {
    require $path
}

# ============================================================================
# Libraries and netlists
# ============================================================================
# The tile is linked from its own netlist, so its Liberty view is never read.
foreach lib [kit_libs $corner_libs] {
    read_liberty $lib
}
foreach lib $kit_macro_libs {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rast_top

set tiles [get_cells -filter "ref_name == rast_tile"]
if {[llength $tiles] != 8} {
    puts "FLAT FAIL [llength $tiles] instances of rast_tile, 8 expected"
    exit 1
}

# ============================================================================
# Parasitics
# ============================================================================
if {$parasitics eq "spef"} {
    read_spef $::env(TOP_SPEF)
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
    set annotation [capture {report_parasitic_annotation -report_unannotated}]

    # Drivers without parasitics count only where their net reaches a load,
    # so that unused ports and open outputs do not fail the run
    set unannotated {}
    set partial     0
    set kind        ""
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
    puts "parasitics: [llength $unannotated] loaded drivers unannotated, $partial partially annotated"
    if {$kind eq ""} {
        lappend failures "parasitic annotation report unreadable"
    }
    if {[llength $unannotated] > 0} {
        lappend failures "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]"
    }
    if {$partial > 0} {
        lappend failures "$partial drivers with partial parasitics"
    }

    # Timing without the parasitics would judge nothing
    if {[llength $failures] > 0} {
        puts "FLAT FAIL corner $corner, mode $mode, parasitics $parasitics"
        foreach failure $failures {
            puts "  $failure"
        }
        exit 1
    }
}

# ============================================================================
# Constraints
# ============================================================================
# Placed netlists have no clock tree, so their clocks stay ideal. For routed
# ones the SDC is told that the tree is built, because it takes the port
# budgets against the registers' mean clock arrival.
if {$parasitics eq "spef"} {
    set ::clock_tree_built 1
}
set sdc_messages [capture {read_sdc $sdc}]
puts -nonewline $sdc_messages
if {[regexp {not found} $sdc_messages]} {
    lappend failures "$sdc names objects that the flat netlist does not have"
}
if {$parasitics eq "spef"} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Slack
# ============================================================================
set tile_inputs  [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set boundary     [list "into the tiles" $tile_inputs "out of the tiles" $tile_outputs]

set summary [list [format "%-6s %-18s %10s %14s" check paths "WNS (ps)" "TNS (ps)"]]
foreach {check delay} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    lappend summary [format "%-6s %-18s %10.1f %14.1f" $check all $worst $total]
    if {$worst > 1e6} {
        lappend failures "no constrained $check path"
    } elseif {$worst < 0.0} {
        lappend failures [format "%s WNS %.1f ps" $check $worst]
    }

    foreach {name pins} $boundary {
        set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
        if {[llength $paths] == 0} {
            lappend failures "no $check path $name"
            continue
        }
        set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
        lappend summary [format "%-6s %-18s %10.1f %14s" $check $name $slack -]
    }
}

set file [open $report w]
puts $file "corner $corner, mode $mode, parasitics $parasitics"
puts $file "top  $::env(TOP_NETLIST)"
puts $file "tile $::env(TILE_NETLIST), [llength $tiles] copies\n"
puts $file [join $summary \n]

# Worst paths across the tile boundary in full
foreach {check delay} {setup max hold min} {
    foreach {name pins} $boundary {
        set paths [capture {
            report_checks -path_delay $delay -through $pins -group_path_count 3 \
                -fields {fanout slew} -digits 1
        }]
        puts $file "\n# $check, $name\n$paths"
    }
}
close $file

# ============================================================================
# Verdict
# ============================================================================
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "FLAT $verdict corner $corner, mode $mode, parasitics $parasitics"
foreach line $summary {
    puts "  $line"
}
foreach failure $failures {
    puts "  $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
