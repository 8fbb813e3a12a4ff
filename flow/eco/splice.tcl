# ----------------------------------------------------------------------------
# splice.tcl
# Wiring of the changed nets copied into the edited database, and cleanup
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../top/settings.tcl
source [file dirname [info script]]/wires.tcl

read_db $build/5_eco_edit.odb
source [file dirname [info script]]/../common/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/rast_top.func.sdc

set block [ord::get_db_block]
file mkdir $build/reports

proc read_names {file_name} {
    set file [open $file_name]
    set names [split [string trim [read $file]] "\n"]
    close $file
    return $names
}

# ============================================================================
# Splice
# ============================================================================
# Growing start nets keep their start wires in the edited database, and
# their stubs' wires are added. The stub's junctions are numbered apart from
# the start wire's.
set grown [dict create]
foreach line [read_names $build/5_eco.grown.txt] {
    dict set grown [lindex $line 0] 1
}
proc renumber {ops offset} {
    set result {}
    foreach op $ops {
        if {[lindex $op 0] in {point point_ext via tech_via junction short vwire}} {
            lset op 1 [expr {[lindex $op 1] + $offset}]
        }
        lappend result $op
    }
    return $result
}
set spliced [dict create]
set file [open $build/5_eco.wires.txt]
while {[gets $file line] >= 0} {
    lassign $line name ops
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "routed net $name is not in the edited database"
    }
    if {[dict exists $grown $name]} {
        set start_ops [wire_ops $net]
        if {![llength $start_ops]} {
            error "growing net $name has no wires in the edited database"
        }
        set ops [concat $start_ops [renumber $ops 100000000]]
        odb::dbWire_destroy [$net getWire]
    } elseif {[$net getWire] ne "NULL"} {
        error "routed net $name has wires in the edited database"
    }
    wire_encode $block $net $ops
    dict set spliced $name 1
}
close $file
foreach name [read_names $build/5_eco.to_route.txt] {
    if {![dict exists $spliced $name]} {
        error "net $name to route has no wiring from route.tcl"
    }
}
set file [open $build/5_eco.route_violations.txt]
set held_violations [string trim [read $file]]
close $file

# ============================================================================
# Cleanup route
# ============================================================================
# The detailed router runs on the whole database, every net with its wires,
# and clears what the session with held wires left, moving neighbours near
# those violations only.
#
# The router reads the tapered vias of a net with a non-default rule with
# the rule's spacing, so the rules are set aside while it runs
# (flow/common/eco.tcl gives the case).
set rules [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        dict set rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
}

# A pin can lose its access point on an untouched net (DRT-1231): that
# net's wires are removed and the route is run again, at most twice.
# The error that catch returns names no pin, so the pin is read from the
# router's log.
set drc_report $build/reports/5_eco.drc.rpt
set route_log  $build/reports/5_eco.route.log
set attempts 0
set stripped {}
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
        write_db $build/5_eco.rejected.odb
        error "detailed route stopped in attempt $attempts: $message"
    }
    # The log writes the name as the database holds it
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        write_db $build/5_eco.rejected.odb
        error "detailed route stopped on $pin, whose net has no wires to remove"
    }
    puts "removing the wires of [[$iterm getNet] getName] for $pin, route again"
    lappend stripped [[$iterm getNet] getName]
    odb::dbWire_destroy [[$iterm getNet] getWire]
}
dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
}
set violations [detailed_route_num_drvs]
check_antennas -report_file $build/reports/5_eco.antenna.txt
if {$violations} {
    write_db $build/5_eco.rejected.odb
    error "detailed route left $violations violations, listed in $drc_report"
}

# Every pin of a routed net must touch one of the net's wire shapes: a
# pin left out shows as an open here rather than at LVS.
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set untouched {}
dict for {name -} $spliced {
    set net [$block findNet $name]
    set boxes {}
    if {[$net getWire] ne "NULL"} {
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set touched 0
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x1 <= [$pin xMax] && $x2 >= [$pin xMin] && $y1 <= [$pin yMax] && $y2 >= [$pin yMin]} {
                set touched 1
                break
            }
        }
        if {!$touched} {
            lappend untouched "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $untouched]} {
    write_db $build/5_eco.rejected.odb
    error "[llength $untouched] pins of routed nets touch no wire of their net: [lrange $untouched 0 9]"
}

# ============================================================================
# Wires against the start
# ============================================================================
# Every start net whose wiring differs from the start's is counted: the
# routed nets, and the neighbours that the cleanup route moved.
set start_wires [dict create]
set file [open $build/5_eco.start_wires.txt]
while {[gets $file line] >= 0} {
    dict set start_wires {*}$line
}
close $file

set rerouted {}
set moved {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_wires $name]} continue
    if {[dict get $start_wires $name] ne [zlib crc32 [wire_ops $net]]} {
        lappend rerouted $name
        if {![dict exists $spliced $name]} {
            lappend moved $name
        }
    }
}
set file [open $build/reports/5_eco.rerouted.txt w]
foreach name [lsort $rerouted] {
    puts $file [expr {$name in $moved ? "$name moved" : "$name routed"}]
}
close $file
write_db $build/5_eco.odb

# ============================================================================
# Summary
# ============================================================================
set file [open $build/reports/5_eco_edit.summary.txt]
set edit [read $file]
close $file
set file [open $build/reports/5_eco.summary.txt w]
puts -nonewline $file $edit
puts $file ""
puts $file [format "%-34s %8d" "nets routed with other wires held" [dict size $spliced]]
puts $file [format "%-34s %8d" "violations left there" $held_violations]
puts $file [format "%-34s %8d" "cleanup router runs" $attempts]
puts $file [format "%-34s %8d" "router violations" $violations]
puts $file [format "%-34s %8d" "start nets with new wires" [llength $rerouted]]
puts $file [format "%-34s %8d" "  of them moved by the cleanup" [llength $moved]]
close $file
puts "5_eco: [dict size $spliced] nets spliced, $held_violations violations left there, [llength $rerouted] start nets with new wires ([llength $moved] moved by the cleanup)"
