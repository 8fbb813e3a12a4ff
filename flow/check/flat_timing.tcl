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
# Each group is judged on its own worst path, which the report prints in
# full. A group without a path fails, since its slack would mean nothing.
set tile_inputs  [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set groups       [list all {} "into the tiles" $tile_inputs "out of the tiles" $tile_outputs]

set summary [list [format "%-6s %-18s %10s %14s" check paths "WNS (ps)" "TNS (ps)"]]
set details {}
foreach {check delay} {setup max hold min} {
    foreach {name pins} $groups {
        set through [expr {$name eq "all" ? {} : [list -through $pins]}]
        set paths [find_timing_paths -path_delay $delay {*}$through -group_path_count 1]
        if {[llength $paths] == 0} {
            lappend failures "no $check path $name"
            continue
        }
        set slack 1e30
        foreach path $paths {
            set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
        }
        set total -
        if {$name eq "all"} {
            set total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
            set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
            if {abs($worst - $slack) > 0.05} {
                lappend failures [format "%s: worst path %.1f ps, worst slack %.1f ps" $check $slack $worst]
            }
        }
        lappend summary [format "%-6s %-18s %10.1f %14s" $check $name $slack $total]
        if {$slack < 0.0} {
            lappend failures [format "%s WNS %.1f ps, %s" $check $slack $name]
        }

        set text [capture {
            report_checks -path_delay $delay {*}$through -group_path_count 3 \
                -sort_by_slack -fields {fanout slew capacitance} -digits 1
        }]
        if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
            lappend failures "no $check path printed for $name"
        }
        lappend details "\n# $check, $name\n$text"
    }
}

set file [open $report w]
puts $file "corner $corner, mode $mode, parasitics $parasitics"
puts $file "top  $::env(TOP_NETLIST)"
puts $file "tile $::env(TILE_NETLIST), [llength $tiles] copies\n"
puts $file [join $summary \n]
puts $file [join $details \n]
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
