# ----------------------------------------------------------------------------
# eco.tcl
# Post-route repair and incremental reroute
# ----------------------------------------------------------------------------
source [file dirname [info script]]/kit.tcl

# Nets named like an instance
# The top's clock hookups name each buffer and its output net alike, and
# the SPEF reader then takes that net's nodes for pins of the buffer. Such
# nets are renamed in both sessions, as the final stage renames them.
proc rename_nets {block} {
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename [$net getName]_net
            incr renamed
        }
    }
    return $renamed
}

# ============================================================================
# Extraction session
# ============================================================================
# Extraction rewrites the routed wires that it reads, and a detailed route
# after it finds those nets open (DRT-0206). The routed database is therefore
# extracted by a second run of this script, and the main session extracts
# only once its own database is written.
if {[info exists ::env(ECO_EXTRACT)]} {
    lassign $::env(ECO_EXTRACT) database spef
    set_thread_count $::env(THREADS)
    read_db $database
    rename_nets [ord::get_db_block]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
    exit
}

source [file dirname [info script]]/openroad.tcl
if {$level eq "rast_top"} {
    source [file dirname [info script]]/../top/settings.tcl
}

# A round reads the database of the stage before it: the first reads the
# routed database and writes 5_eco, a later one reads the round before.
set input  [expr {[info exists ::env(ECO_INPUT)]  ? $::env(ECO_INPUT)  : "5_route"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_eco"}]
read_db $build/$input.odb
source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
if {$level eq "rast_tile"} {
    set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
file mkdir $build/reports
puts "nets renamed apart from instances: [rename_nets $block]"

# ============================================================================
# Margins
# ============================================================================
# A check below its margin is repaired, and repair aims at the margin. Slew
# and load are repaired where any pin is over its limit, with the margins in
# percent. The tile's hold margin leaves room for flat timing of the top,
# which has read hold inside a block 4 to 6 ps worse than the block alone.
# The top keeps 5 ps: with no margin, flat timing read -1.5 ps of hold at
# SS on one rebuild of release 1.0, and it reads 1.1 ps below sign-off's
# hold at FF in m07b.
set margins [dict create \
    rast_tile {setup 5.0 hold 12.0 slew 10 cap 10} \
    rast_top  {setup 5.0 hold 5.0  slew 10 cap 10}]
dict with margins $level {
    set setup_margin $setup
    set hold_margin  $hold
    set slew_margin  $slew
    set cap_margin   $cap
}

# A later round may aim higher: repair reads the nets that it changes on
# global-route estimates, which on m04's top read 31.6 ps kinder than the
# extracted result (setup estimated +14.0 ps, extracted -17.6 ps).
foreach {name variable} {ECO_SETUP_MARGIN setup_margin ECO_HOLD_MARGIN hold_margin} {
    if {[info exists ::env($name)]} {
        if {![string is double -strict $::env($name)]} {
            error "$name is '$::env($name)', not a time in ps"
        }
        set $variable $::env($name)
    }
}

# ============================================================================
# Figures
# ============================================================================
# Worst slack in ps at one corner, max for setup and min for hold
proc corner_slack {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

# Slew and load violators and the worst slack of each, over both corners
# These check functions already give ps and fF.
proc electrical_figures {} {
    return [list [sta::max_slew_violation_count] [sta::max_slew_check_slack] \
        [sta::max_capacitance_violation_count] [sta::max_capacitance_check_slack]]
}

proc timing_figures {} {
    return [list [corner_slack ss max] [corner_slack ss min] [corner_slack ff min] \
        {*}[electrical_figures]]
}

# Cells without taps, fill and decap
proc cell_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            incr count
        }
    }
    return $count
}

# Instance and port pins of a net, sorted
proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

# Pins over their slew or load limit at either corner, with their limits
proc violating_pins {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set file [open $report]
    set text [read $file]
    close $file
    set pins {}
    foreach {- name limit} [regexp -all -inline -line \
            {^[ \t]*(\S+)[ \t]+(\S+)[ \t].*\(VIOLATED\)[ \t]*$} $text] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || [sta::Pin_net $pin] eq "NULL"} {
            error "no net found for pin $name of $report"
        }
        lappend pins [list $pin $limit]
    }
    return $pins
}

# The smallest stronger cell of the driver's family and flavour that brings
# every pin of its net within the margin, else the strongest one
proc upsize_driver {net limit margin} {
    global kit_dont_use
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || ![sta::Pin_is_leaf $driver]} {
        return 0
    }
    set inst [sta::Pin_instance $driver]
    set cell [get_lib_cells -of_objects $inst]
    if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} [get_name $cell] -> family flavour]} {
        return 0
    }
    set area [get_property $cell area]
    set candidates [dict create]
    foreach candidate [get_lib_cells */${family}x*_$flavour] {
        set name [get_name $candidate]
        set barred 0
        foreach pattern $kit_dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred && [get_property $candidate area] > $area} {
            dict set candidates $name [get_property $candidate area]
        }
    }
    set target [expr {$limit * (1.0 - $margin / 100.0)}]
    foreach {name -} [lsort -real -stride 2 -index 1 [dict get $candidates]] {
        if {![replace_cell [get_full_name $inst] $name]} continue
        set worst 0.0
        foreach pin [get_pins -of_objects $net] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $target} {
            break
        }
    }
    return [dict size $candidates]
}

proc count_lines {file_name pattern} {
    if {![file exists $file_name]} {
        return 0
    }
    set file [open $file_name]
    set count [regexp -all -line $pattern [read $file]]
    close $file
    return $count
}

# ============================================================================
# Parasitics of the routed database
# ============================================================================
set spef $build/$input.spef
file delete $spef
set ::env(ECO_EXTRACT) [list $build/$input.odb $spef]
exec [info nameofexecutable] -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
unset ::env(ECO_EXTRACT)
foreach corner $corners {
    read_spef -corner $corner $spef
}

set before [timing_figures]
lassign $before setup_ss hold_ss hold_ff slew_count slew_slack cap_count cap_slack
puts [format "before ECO: setup %.1f ps SS, hold %.1f ps SS and %.1f ps FF, %d slew and %d load violators" \
    $setup_ss $hold_ss $hold_ff $slew_count $cap_count]

# Clock buffers whose register clock pins see more than the clock slew
# limit: sign-off holds register clock pins to 60 ps at TT, and SS reads
# about 4% above TT there. In m04 the tree builder left the leaf buffer of
# one stream-output FIFO entry 26 um east of its twelve flops (71.2 ps at
# SS, 68.2 ps at TT). Such a buffer is moved to the middle of its sinks'
# box, the tree builder's dummy loads aside, and its nets are routed again.
set clock_slew_limit 60.0
proc far_clock_buffers {limit} {
    set drivers [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] <= $limit} continue
        # Register clock pins only, which the limit applies to: a buffer
        # that feeds clock gates and balance buffers is left where the tree
        # put it (moved on trial, one such buffer's gates went from 87.9 to
        # 122.9 ps)
        if {![regexp {^(DFF|SDF)} [get_name [get_lib_cells -of_objects [sta::Pin_instance $pin]]]]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || ![sta::Pin_is_leaf $driver]} continue
        set inst [sta::Pin_instance $driver]
        if {![string match BUF* [get_name [get_lib_cells -of_objects $inst]]]} continue
        dict set drivers [get_full_name $inst] $net
    }
    return $drivers
}
set far_clock [far_clock_buffers [expr {$clock_slew_limit * 1.04}]]

set repair_electrical [expr {$slew_count + $cap_count > 0}]
set repair_setup      [expr {$setup_ss < $setup_margin}]
set repair_hold       [expr {min($hold_ss, $hold_ff) < $hold_margin}]
set repair_clock      [expr {[dict size $far_clock] > 0}]
set cells_before      [cell_count $block]

# ============================================================================
# Summary
# ============================================================================
set summary [open $build/reports/$output.summary.txt w]
puts $summary "Post-route ECO of $build/$input.odb, parasitics extracted, [ord::thread_count] threads"
puts $summary ""
puts $summary [format "%-32s %8.1f ps" "setup margin" $setup_margin]
puts $summary [format "%-32s %8.1f ps" "hold margin" $hold_margin]
puts $summary [format "%-32s %8d %%" "slew and load margin" $slew_margin]
puts $summary ""
puts $summary [format "%-32s %10s %10s" "" before after]
set rows {
    {"worst setup slack SS (ps)"   %.1f}
    {"worst hold slack SS (ps)"    %.1f}
    {"worst hold slack FF (ps)"    %.1f}
    {"slew violators"              %d}
    {"worst slew slack (ps)"       %.1f}
    {"load violators"              %d}
    {"worst load slack (fF)"       %.2f}
}

if {!$repair_electrical && !$repair_setup && !$repair_hold && !$repair_clock} {
    foreach row $rows value $before {
        lassign $row label form
        puts $summary [format "%-32s %10s %10s" $label [format $form $value] -]
    }
    puts $summary [format "%-32s %10d %10s" "cells, fill and taps aside" $cells_before -]
    puts $summary ""
    puts $summary "No check below its margin: $output.odb is a copy of $input.odb."
    close $summary
    file copy -force $build/$input.odb $build/$output.odb
    puts [format "$output: no repair, setup %.1f ps SS, hold %.1f ps FF, database copied" $setup_ss $hold_ff]
    exit
}

# ============================================================================
# Repair
# ============================================================================
# Cells, places and pins as routed
set before_master   [dict create]
set before_location [dict create]
foreach inst [$block getInsts] {
    dict set before_master   [$inst getName] [[$inst getMaster] getName]
    dict set before_location [$inst getName] [$inst getLocation]
}
set before_terms [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_terms [$net getName] [net_terms $net]
    }
}

# The guides are read back for incremental routing first. Without them the
# first pin swap crashed the global router (signal 11 in addDirtyNet), and
# repair stopped with RSZ-0074.
if {![grt::have_routes]} {
    error "$build/$input.odb holds no global-route guides"
}
remove_fillers
global_route -start_incremental

# Only the nets with a pin over its limit are repaired, on placement
# estimates for the wires they gain. repair_design walks every net, and with
# global-route estimates it stopped on untouched nets of the routed top
# (RSZ-0074, tree from global routes found 1 of 3 pins). The nets left alone
# keep their extracted parasitics.
if {$repair_electrical} {
    est::set_parasitics_src placement
    set nets [dict create]
    foreach violation [violating_pins $build/reports/$output.electrical.txt] {
        set net [sta::Pin_net [lindex $violation 0]]
        dict set nets [get_full_name $net] $net
    }
    puts "slew and load repair on [dict size $nets] nets"
    dict for {name net} $nets {
        rsz::repair_net_cmd $net 0 $slew_margin $cap_margin
    }

    # Buffering does not help where the driver is too weak for its wire
    foreach violation [violating_pins $build/reports/$output.electrical_left.txt] {
        lassign $violation pin limit
        puts "upsizing the driver of [get_full_name $pin]"
        upsize_driver [sta::Pin_net $pin] $limit $slew_margin
    }
}

# Each far clock buffer goes to the middle of its sinks' box; legalization
# then finds it a site, and its nets count as changed below.
dict for {name net} $far_clock {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    set xs {}
    set ys {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        # The tree builder's dummy loads sit at the buffer and set no slew
        if {[string match clkload* [get_full_name [sta::Pin_instance $pin]]]} continue
        set sink [$block findInst [string map {[ \\[ ] \\]} [get_full_name [sta::Pin_instance $pin]]]]
        if {$sink eq "NULL"} {
            set sink [$block findInst [get_full_name [sta::Pin_instance $pin]]]
        }
        if {$sink eq "NULL"} continue
        set box [$sink getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set master [$inst getMaster]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$master getWidth] / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$master getHeight] / 2}]
    puts [format "clock buffer %s moved from (%.3f, %.3f) to the middle of its %d sinks (%.3f, %.3f)" \
        $name {*}[lmap v [$inst getLocation] {expr {$v / 1000.0}}] [llength $xs] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    $inst setLocation $x $y
}

# On a routed design timing repair keeps the extracted parasitics of the
# nets it leaves alone, and estimates each net it touches from its global
# route. Pins are not swapped, because ten swaps made extracted setup worse
# on a trial design, where sizing and buffers alone did not.
if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -skip_pin_swap
}
if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
}

# ============================================================================
# Legalization
# ============================================================================
# Cells that kept their master and place are locked, so that only new and
# resized cells move.
set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_master $name] &&
        [dict get $before_master $name] eq [[$inst getMaster] getName] &&
        [dict get $before_location $name] eq [$inst getLocation]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        dict set changed $name 1
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moved 0
foreach inst $locked {
    if {[dict get $before_location [$inst getName]] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved} {
    error "legalization moved $moved locked cells"
}

# Wires of every net whose pins changed or moved are removed, and the
# incremental global route gives those nets new guides.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set touched [expr {![dict exists $before_terms [$net getName]] ||
        [dict get $before_terms [$net getName]] ne [net_terms $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            set touched 1
        }
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build/reports/$output.congestion.rpt

# ============================================================================
# Fill
# ============================================================================
# As in the route stage, fill goes in before detailed routing. Each gap
# takes fill of its neighbours' flavour, so every flavour is offered.
set fill_cells {}
foreach vt $kit_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Detailed route
# ============================================================================
proc open_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 &&
            [$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}
set routed_nets [llength [open_nets $block]]
puts "nets to route: $routed_nets"

# The router reads the tapered vias at the pins of a net with a non-default
# rule as if they had the rule's double spacing. On the unchanged routed
# tile it then found 158 M1 and M2 spacing violations on the clock tree's
# root nets, 137 of them against the rails, and ripping them up stopped it
# at an untouched flop pin (DRT-1231). The rules are taken off the nets whose
# wires are kept and put back once routing ends.
set rules [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        dict set rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
}
puts "non-default rules set aside on [dict size $rules] routed nets"

# A pin can lose its access point on a net that was not touched (DRT-1231).
# That net's wires are removed and the route is run again, at most twice.
set drc_report $build/reports/$output.drc.rpt
set route_log  $build/reports/$output.route.log
set attempts 0
while {1} {
    file delete $drc_report
    incr attempts
    if {![catch {tee -file $route_log [list detailed_route -output_drc $drc_report \
                  -droute_end_iter 64 -verbose 1]} message]} {
        break
    }
    set file [open $route_log]
    set text [read $file]
    close $file
    if {$attempts > 2 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        write_db $build/$output.rejected.odb
        error "detailed route stopped in attempt $attempts: $message"
    }
    set iterm [$block findITerm [string map {\\ ""} $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        write_db $build/$output.rejected.odb
        error "detailed route stopped on $pin, whose net has no wires to remove"
    }
    puts "removing the wires of [[$iterm getNet] getName] for $pin, route again"
    odb::dbWire_destroy [[$iterm getNet] getWire]
    incr routed_nets
}

set violations [detailed_route_num_drvs]
set listed [count_lines $drc_report {^\s*violation type:}]
if {$listed != $violations} {
    write_db $build/$output.rejected.odb
    error "router reports $violations violations, $drc_report lists $listed"
}

dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
}

check_antennas -report_file $build/reports/$output.antenna.txt

if {$violations} {
    write_db $build/$output.rejected.odb
    error "detailed route left $violations violations, listed in $drc_report"
}
write_db $build/$output.odb

# ============================================================================
# Parasitics after repair
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/$output.spef
foreach corner $corners {
    read_spef -corner $corner $build/$output.spef
}

set after [timing_figures]
set cells_after [cell_count $block]
foreach row $rows old $before new $after {
    lassign $row label form
    puts $summary [format "%-32s %10s %10s" $label [format $form $old] [format $form $new]]
}
puts $summary [format "%-32s %10d %10d" "cells, fill and taps aside" $cells_before $cells_after]
puts $summary [format "%-32s %10s %10d" "cells added or resized" - [dict size $changed]]
puts $summary [format "%-32s %10s %10d" "nets routed again" - $routed_nets]
puts $summary [format "%-32s %10s %10d" "router runs" - $attempts]
puts $summary [format "%-32s %10s %10d" "router violations" - $violations]
close $summary

set timing $build/reports/$output.timing.txt
report_checks -path_delay max -scenes ss -group_path_count 10 \
    -format full_clock_expanded -fields {fanout capacitance slew} > $timing
report_checks -path_delay min -scenes ff -group_path_count 10 \
    -format full_clock_expanded -fields {fanout capacitance slew} >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# A check left below zero and worse than before is refused
lassign $after setup_after hold_ss_after hold_ff_after - slew_after - cap_after
foreach {check old new} [list \
        "setup slack at SS" $setup_ss $setup_after \
        "hold slack at SS" $hold_ss $hold_ss_after \
        "hold slack at FF" $hold_ff $hold_ff_after \
        "slew slack" $slew_slack $slew_after \
        "load slack" $cap_slack $cap_after] {
    if {$new < 0 && $new < $old} {
        file rename -force $build/$output.odb $build/$output.rejected.odb
        error [format "ECO left %s at %.2f, worse than %.2f before" $check $new $old]
    }
}

puts [format "$output: setup %.1f -> %.1f ps SS, hold %.1f -> %.1f ps FF, slew violators %d -> %d, %d cells added or resized, %d nets routed again, %d violations" \
    $setup_ss $setup_after $hold_ff $hold_ff_after $slew_count [lindex $after 3] \
    [dict size $changed] $routed_nets $violations]
