# ----------------------------------------------------------------------------
# eco_vt.tcl
# Second post-route ECO round: threshold swaps on the failing setup paths
# ----------------------------------------------------------------------------
# The first round (eco.tcl) repairs on global-route estimates for the nets it
# changes, which on m04's top read 31.6 ps kinder than the extraction after
# it (setup estimated +14.0 ps, extracted -17.6 ps). A second repair_timing
# on that database stopped with RSZ-0074 (a net's guides no longer reach all
# of its pins once legalization has moved them). This round therefore works
# on the first round's extracted parasitics and changes only cell flavours:
# each cell of a path below the setup margin at SS that is not SLVT becomes
# the SLVT cell of the same size. A swap keeps the footprint and the pins, so
# no cell moves and no wire changes, and the final stage extracts the result.
# A swap that leaves hold at FF below zero is undone.
source [file dirname [info script]]/openroad.tcl
if {$level eq "rast_top"} {
    source [file dirname [info script]]/../top/settings.tcl
}

set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]
if {![string is double -strict $setup_margin]} {
    error "ECO_SETUP_MARGIN is '$setup_margin', not a time in ps"
}

read_db $build/$input.odb
source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
if {$level eq "rast_tile"} {
    set_propagated_clock [all_clocks]
}
if {![file exists $build/$input.spef]} {
    error "no extracted parasitics $build/$input.spef of $input.odb"
}
foreach corner $corners {
    read_spef -corner $corner $build/$input.spef
}

set block [ord::get_db_block]
set db    [ord::get_db]
file mkdir $build/reports

proc corner_slack {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

# Instances of the data paths below the margin at SS, from the path reports
proc failing_instances {margin count} {
    sta::redirect_string_begin
    report_checks -path_delay max -corner ss -group_path_count $count -endpoint_path_count 1 \
        -slack_max [sta::time_ui_sta $margin] -format full
    set text [sta::redirect_string_end]
    set names {}
    foreach {- name} [regexp -all -inline -line {^\s+\S+\s+\S+\s+[\^v]\s+(\S+)/\S+\s+\(\S+\)\s*$} $text] {
        lappend names $name
    }
    return [lsort -unique $names]
}

set before_setup [corner_slack ss max]
set before_hold  [corner_slack ff min]
puts [format "before: setup %.1f ps SS, hold %.1f ps FF" $before_setup $before_hold]

set swapped {}
set undone  0
for {set pass 1} {$pass <= 10 && [corner_slack ss max] < $setup_margin} {incr pass} {
    set changed 0
    foreach name [failing_instances $setup_margin 200] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL" || [dict exists $swapped $name]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base flavour]} continue
        set faster ${base}_ASAP7_75t_SL
        if {[$db findMaster $faster] eq "NULL"} continue
        set hold_before [corner_slack ff min]
        replace_cell $name $faster
        if {[corner_slack ff min] < min(0.0, $hold_before)} {
            replace_cell $name $master
            incr undone
            continue
        }
        dict set swapped $name [list $master $faster]
        incr changed
    }
    puts [format "pass %d: %d cells to SLVT, setup %.1f ps SS, hold %.1f ps FF" \
        $pass $changed [corner_slack ss max] [corner_slack ff min]]
    if {$changed == 0} break
}

set after_setup [corner_slack ss max]
set after_hold  [corner_slack ff min]

set file [open $build/reports/$output.summary.txt w]
puts $file "Threshold swaps on $build/$input.odb, parasitics of $input.spef, [ord::thread_count] threads"
puts $file ""
puts $file [format "%-32s %10.1f ps" "setup margin" $setup_margin]
puts $file ""
puts $file [format "%-32s %10s %10s" "" before after]
puts $file [format "%-32s %10.1f %10.1f" "worst setup slack SS (ps)" $before_setup $after_setup]
puts $file [format "%-32s %10.1f %10.1f" "worst hold slack FF (ps)" $before_hold $after_hold]
puts $file [format "%-32s %10s %10d" "cells swapped to SLVT" - [dict size $swapped]]
puts $file [format "%-32s %10s %10d" "swaps undone for hold" - $undone]
puts $file ""
dict for {name masters} $swapped {
    puts $file [format "  %-60s %s -> %s" $name {*}$masters]
}
close $file

report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout capacitance slew} > $build/reports/$output.timing.txt

if {$after_setup < $before_setup || ($after_hold < 0 && $after_hold < $before_hold)} {
    error [format "%s: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps: made worse" \
        $output $before_setup $after_setup $before_hold $after_hold]
}
write_db $build/$output.odb
puts [format "%s: %d cells to SLVT, setup %.1f -> %.1f ps SS, hold %.1f -> %.1f ps FF" \
    $output [dict size $swapped] $before_setup $after_setup $before_hold $after_hold]
