# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with every tile copy
# ----------------------------------------------------------------------------
set ::flat_label FLAT
source [file dirname [info script]]/flat_design.tcl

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
