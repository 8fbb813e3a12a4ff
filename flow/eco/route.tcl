# ----------------------------------------------------------------------------
# route.tcl
# The ECO's changed nets routed alone, with every other wire held
# ----------------------------------------------------------------------------
# The detailed router, run on the whole database, moves the wires of
# neighbouring nets and clock trunks to clear its first pass, whatever their
# wire type or dont_touch flag: a trial routed 110 nets beyond the 157 whose
# pins the ECO changed, and 3,860 start endpoints lost more than 2 ps of
# setup (runs/d01.rst). Here the edited layout is read from its DEF in a
# session of its own, every net but the changed ones becomes a special net
# whose wires are fixed shapes, and only the changed nets are routed. Their
# wiring goes to a file that splice.tcl copies into the edited database,
# where a detailed route over the whole database clears what is left.
# (From the database itself, rather than the DEF, the router stops.)
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../top/settings.tcl
source [file dirname [info script]]/wires.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs [list $::env(TILE_VIEWS)/rast_tile.lef]] {
    read_lef $lef
}
read_def $build/5_eco_edit.def
source [file dirname [info script]]/../common/settings.tcl
# The constraints mark the clock nets, which route on the clock layers
set ::clock_tree_built 1
read_sdc constraints/rast_top.func.sdc

set block [ord::get_db_block]
file mkdir $build/reports

proc read_names {file_name} {
    if {![file exists $file_name]} {
        return {}
    }
    set file [open $file_name]
    set names [split [string trim [read $file]] "\n"]
    close $file
    return $names
}
set to_route [read_names $build/5_eco.to_route.txt]
set grown [dict create]
foreach line [read_names $build/5_eco.grown.txt] {
    dict set grown {*}$line
}
set routed [dict create]
foreach name $to_route {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "net $name to route is not a signal net of the DEF"
    }
    if {[$net getWire] ne "NULL" && ![dict exists $grown $name]} {
        error "net $name to route has wires in the DEF"
    }
    dict set routed $name $net
}

# A growing net keeps its wires, held like every other net's. A stub net
# takes the pins that it gains and the start pin nearest to them, and the
# router connects them from that pin; splice.tcl adds the stub's wires to
# the net. (Given its wires back, a growing net is taken as routed: a trial
# left 61 new pins unconnected, runs/d02.rst.)
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set stubs [dict create]
set number 0
dict for {name gained} $grown {
    if {![dict exists $routed $name]} {
        error "growing net $name is not a net to route"
    }
    set net [dict get $routed $name]
    if {[$net getWire] eq "NULL"} {
        error "growing net $name has no wires in the DEF"
    }
    set new_pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach term $gained {
        if {![regexp {^(.+)/([^/]+)$} $term -> inst_name pin]} {
            error "growing net $name gains $term, which is not a cell pin"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] ne $net} {
            error "growing net $name has no pin $term"
        }
        set iterm [$inst findITerm $pin]
        lappend new_pins $iterm
        lassign [pin_center $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $new_pins]}]
    set y [expr {$sum_y / [llength $new_pins]}]
    set anchor "NULL"
    set best 0
    foreach iterm [$net getITerms] {
        if {$iterm in $new_pins} continue
        lassign [pin_center $iterm] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$anchor eq "NULL" || $distance < $best} {
            set anchor $iterm
            set best $distance
        }
    }
    if {$anchor eq "NULL"} {
        error "growing net $name has no start pin to branch from"
    }
    set stub [odb::dbNet_create $block eco_stub_[incr number]]
    foreach iterm [concat $new_pins [list $anchor]] {
        odb::dbITerm_disconnect $iterm
        odb::dbITerm_connect $iterm $stub
    }
    dict set stubs $name $stub
    dict unset routed $name
    dict set routed [$stub getName] $stub
}

# ============================================================================
# Held nets
# ============================================================================
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "held net [$net getName] has pins and no wires"
    }
    $net setNonDefaultRule NULL
    wire_to_special $net
    incr held
    foreach swire [$net getSWires] {
        incr held_shapes [llength [$swire getWires]]
    }
}
puts "held: $held nets as $held_shapes fixed shapes; to route: [dict size $routed] nets"

# ============================================================================
# Route
# ============================================================================
# Any overflow stops the global router.
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $build/reports/5_eco_route.congestion.rpt -verbose

# Violations against held wires that the router cannot clear stood
# unchanged from the sixth iteration on in trials (runs/d02.rst), so the
# session stops after ten, and the cleanup route of splice.tcl, free to move
# neighbours, clears the rest.
set drc_report $build/reports/5_eco_route.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
set violations [detailed_route_num_drvs]
set file [open $build/5_eco.route_violations.txt w]
puts $file $violations
close $file

# A growing net's line carries its stub's wires
set unrouted {}
set file [open $build/5_eco.wires.txt w]
foreach name $to_route {
    if {[dict exists $stubs $name]} {
        set net [dict get $stubs $name]
    } else {
        set net [dict get $routed $name]
    }
    set ops [wire_ops $net]
    if {![llength $ops] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
    puts $file [list $name $ops]
}
close $file
if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wires after routing: [lrange $unrouted 0 9]"
}
puts "5_eco route: [dict size $routed] nets routed ([dict size $stubs] of them stubs) with $held held, $violations violations left"
