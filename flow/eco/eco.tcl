# ----------------------------------------------------------------------------
# eco.tcl
# Functional ECO on the released top's final database
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../top/settings.tcl
source [file dirname [info script]]/wires.tcl
package require json

set start $::env(START_DIR)
read_db $start/6_final.odb
source [file dirname [info script]]/../common/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/rast_top.func.sdc
foreach corner $corners {
    read_spef -corner $corner $start/6_final.$corner.spef
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build/reports

set file  [open $::env(CONES)]
set cones [json::json2dict [read $file]]
close $file

# ============================================================================
# Margins
# ============================================================================
# The new nets are estimated from placement while the start nets keep their
# extracted parasitics, so the new paths are repaired to the margins of the
# top's global-route stage (specification, Table 29). With the margins of
# the post-route ECO, a trial left the new register drained at +3.2 ps of
# setup at SS once extracted, against +13.6 ps estimated, and two new gate
# inputs at 377 and 335 ps of slew.
set setup_margin 20.0
set hold_margin  5.0
set slew_margin  30
set cap_margin   20

# ============================================================================
# Start figures
# ============================================================================
proc corner_slack {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc timing_figures {} {
    return [list [corner_slack ss max] [corner_slack ss min] [corner_slack ff min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Every endpoint's slack, for the comparison with the final database
proc write_endpoint_slacks {file_name} {
    set file [open $file_name w]
    foreach {corner side} {ss max ff min} {
        foreach path_end [find_timing_paths -path_delay $side -scenes $corner \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_full_name [$path_end pin]]
            puts $file [format "%s %s %s %.2f" $corner $side $pin \
                [sta::time_sta_ui [$path_end slack]]]
        }
    }
    close $file
}

set before [timing_figures]
lassign $before setup_ss hold_ss hold_ff slew_count cap_count
puts [format "start: setup %.1f ps SS, hold %.1f ps SS and %.1f ps FF, %d slew and %d load violators" \
    {*}$before]

set timing $build/reports/5_eco.start_timing.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $timing
report_checks -path_delay min -scenes ff -group_path_count 10 -format end >> $timing
write_endpoint_slacks $build/reports/5_eco.start_endpoints.txt

# ============================================================================
# Start state
# ============================================================================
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

set start_master   [dict create]
set start_location [dict create]
foreach inst [$block getInsts] {
    dict set start_master   [$inst getName] [[$inst getMaster] getName]
    dict set start_location [$inst getName] [$inst getLocation]
}
# ECO_KEEP_GUIDES. The incremental global route routes the
# changed nets by length and moves the guides of thousands of neighbours
# (3,175 nets in trial d06e); in m13 it put the fabric clock leaf, which
# the top's resistance-aware route had on M6 and M7, on M1 to M4
# (runs/d06.rst). "all" gives every start net whose guides it changed its
# start guides back, with the new guides only near the net's new pins: a
# box around each new pin out to the nearest start guide and two routing
# cells beyond; it is the method since d06e. "clock" does so for clock
# nets only, on trial; "none" (the method of release run m13) keeps the
# incremental guides.
set keep_guides [expr {[info exists ::env(ECO_KEEP_GUIDES)] ? $::env(ECO_KEEP_GUIDES) : "all"}]
if {$keep_guides ni {none clock all}} {
    error "ECO_KEEP_GUIDES is $keep_guides, not none, clock or all"
}
set start_guides [dict create]
if {$keep_guides ne "none"} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {$keep_guides eq "clock" && [$net getSigType] ne "CLOCK"} continue
        set saved {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend saved [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
                [$guide isConnectedToTerm]]
        }
        if {[llength $saved]} {
            dict set start_guides [$net getName] $saved
        }
    }
}
proc create_guide {net tech guide} {
    lassign $guide layer via x1 y1 x2 y2 congested term
    set box [odb::Rect]
    $box init $x1 $y1 $x2 $y2
    set created [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box $congested]
    $created setIsConnectedToTerm $term
}
proc box_distance {x y x1 y1 x2 y2} {
    set dx [expr {max($x1 - $x, 0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0, $y - $y2)}]
    return [expr {$dx + $dy}]
}
proc restore_guides {block start_terms start_guides} {
    set tech [[$block getDataBase] getTech]
    set restored 0
    dict for {name saved} $start_guides {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![dict exists $start_terms $name]} continue
        set old_terms [dict get $start_terms $name]
        set new_pins {}
        foreach iterm [$net getITerms] {
            set term [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {$term ni $old_terms} {
                set box [$iterm getBBox]
                lappend new_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        set now {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend now [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
                [$guide isConnectedToTerm]]
        }
        if {$now eq $saved} continue
        set cell [expr {[lindex $saved 0 4] - [lindex $saved 0 2]}]
        set kept {}
        foreach pin $new_pins {
            lassign $pin x y
            set reach 1e12
            foreach guide $saved {
                set reach [expr {min($reach, [box_distance $x $y {*}[lrange $guide 2 5]])}]
            }
            set reach [expr {$reach + 2 * $cell}]
            foreach guide $now {
                lassign $guide layer via x1 y1 x2 y2
                if {[box_distance $x $y $x1 $y1 $x2 $y2] <= $reach && $guide ni $kept} {
                    lappend kept $guide
                }
            }
        }
        $net clearGuides
        foreach guide [concat $saved $kept] {
            create_guide $net $tech $guide
        }
        incr restored
        puts "start guides: $name, [llength $saved] kept and [llength $kept] of [llength $now] new ones near [llength $new_pins] new pins"
    }
    return $restored
}

set start_terms [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_terms [$net getName] [net_terms $net]
    }
}

set route_method $::env(ECO_ROUTE)
if {$route_method ni {full held}} {
    error "ECO_ROUTE is $route_method, not full or held"
}
if {![grt::have_routes]} {
    error "$start/6_final.odb holds no global-route guides"
}
# Each start net's wires, as a checksum of their opcodes, so that the held
# route can count the nets whose wires it changed
if {$route_method eq "held"} {
    set file [open $build/5_eco.start_wires.txt w]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            puts $file [list [$net getName] [zlib crc32 [wire_ops $net]]]
        }
    }
    close $file
}

# Fill of the start is taken out to free sites, and put back once the new
# cells are placed, wherever none of them stands.
set start_fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend start_fill [list [$inst getName] [$master getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
}
remove_fillers
# ECO_GRT, on trial: "resistance" routes the changed nets as the top's
# global route did (flow/top/grt.tcl), resistance-aware with the worst
# tenth first; "plain" (release method) by length alone.
set grt_method [expr {[info exists ::env(ECO_GRT)] ? $::env(ECO_GRT) : "plain"}]
if {$grt_method eq "plain"} {
    set grt_flags {}
} elseif {$grt_method eq "resistance"} {
    set grt_flags {-resistance_aware -critical_nets_percentage 10}
} else {
    error "ECO_GRT is $grt_method, not plain or resistance"
}
global_route -start_incremental {*}$grt_flags

# ============================================================================
# Objects by name
# ============================================================================
# Database names escape the brackets that the netlist writes plainly, and
# registers carry the suffix that synthesis gave their kind of flop.
proc plain {name} {
    return [string map {\\ ""} $name]
}

set registers [dict create]
set instances [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    dict set instances $name $inst
    if {[regexp $sequential_masters [[$inst getMaster] getName]]} {
        regsub {\$_[A-Z0-9_]+_$} $name "" base
        dict lappend registers $base $inst
    }
}

proc find_register {name} {
    global registers
    if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
        error "register $name is not one flop of the database"
    }
    return [lindex [dict get $registers $name] 0]
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# The net behind an input port's buffer, else the port's own net
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[find_iterm $inst Y] getNet]
        }
    }
    return $net
}

# ============================================================================
# Netlist edit
# ============================================================================
# Nets of the cone are keyed by the new netlist's bit numbers. A boundary
# bit maps to the database net that drives the same signal.
# Outputs of the new flops are the flops' own nets.
set new_registers {}
foreach target [dict get $cones targets] {
    if {[dict get $target kind] eq "register"} {
        lappend new_registers [dict get $target name]
    }
}
set nets [dict create]
dict for {bit entry} [dict get $cones boundary] {
    if {[dict get $entry kind] eq "register" && [dict get $entry name] in $new_registers} continue
    switch [dict get $entry kind] {
        register {
            set inst [find_register [dict get $entry name]]
            set net  [[find_iterm $inst [dict get $entry pin]] getNet]
        }
        macro {
            set name [dict get $entry name]
            if {![dict exists $instances $name]} {
                error "no macro $name in the database"
            }
            set net [[find_iterm [dict get $instances $name] [dict get $entry pin]] getNet]
        }
        port {
            set net [port_net $block [dict get $entry name]]
        }
        port_driver {
            # The released logic of a changed output port, at its buffer's
            # input, which a rectification patch keeps (cones.py)
            set bterm [$block findBTerm [dict get $entry name]]
            if {$bterm eq "NULL"} {
                error "no port [dict get $entry name]"
            }
            set driver [[$bterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                error "port [dict get $entry name] has no output buffer"
            }
            set net [[find_iterm [$driver getInst] A] getNet]
        }
        cell {
            # A gate of the released netlist whose output the new netlist
            # computes too (cones.py); repair may have resized it, never
            # changed its function
            set name [dict get $entry name]
            if {![dict exists $instances $name]} {
                error "no cell $name of the released netlist in the database"
            }
            set inst [dict get $instances $name]
            set master [[$inst getMaster] getName]
            if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+_ASAP7} $master -> family]
                    || ![regexp {^([A-Za-z0-9]+?)x[0-9p]+_ASAP7} [dict get $entry type] -> released_family]
                    || $family ne $released_family} {
                error "cell $name is $master in the database, [dict get $entry type] in the released netlist"
            }
            set net [[find_iterm $inst [dict get $entry pin]] getNet]
        }
        default {
            error "boundary bit $bit of kind [dict get $entry kind] is not handled"
        }
    }
    if {$net eq "NULL"} {
        error "boundary bit $bit ([dict get $entry name]) has no net in the database"
    }
    dict set nets $bit $net
}
set boundary_nets [dict values $nets]

# New nets and cells are named after the netlist's, with a prefix
set added_nets {}
proc cone_net {bit} {
    global nets block added_nets
    if {![dict exists $nets $bit]} {
        set net [odb::dbNet_create $block "eco_drained_n$bit"]
        if {$net eq "NULL"} {
            error "net eco_drained_n$bit exists already"
        }
        dict set nets $bit $net
        lappend added_nets $net
    }
    return [dict get $nets $bit]
}

proc new_inst {type name} {
    global db block
    set master [$db findMaster $type]
    if {$master eq "NULL"} {
        error "no master $type"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "instance $name exists already"
    }
    return $inst
}

# A new flop takes the clock net of the register named beside it in the
# targets, so that it sits on a leaf of its own domain with a known arrival.
#
# ECO_CLOCK selects how. "leaf" (release run m12's method) puts the flop on
# that register's clock net. The net then gains a pin and is routed
# afresh, and in m12 the fabric clock leaf that took the two synchronizer
# stages changed its wire delay to its clock gates by up to 7 ps: 342 of
# the 660 setup and 176 of the 222 hold endpoints over the 2 ps bar lost
# their delay there (runs/d05.rst). "branch", on trial, leaves a leaf of
# more than four sinks as it is: the new flops of that leaf get a buffer of
# their own, of the leaf driver's master, on the net that feeds the leaf
# driver and beside it. That net, a branch between strong buffers, is
# routed afresh instead (runs/d05.rst, trials d05a and d05b).
set clock_method [expr {[info exists ::env(ECO_CLOCK)] ? $::env(ECO_CLOCK) : "leaf"}]
if {$clock_method ni {leaf branch tree}} {
    error "ECO_CLOCK is $clock_method, not leaf, branch or tree"
}
set branch_sinks 4
set clock_levels [expr {[info exists ::env(ECO_CLOCK_LEVELS)] ? $::env(ECO_CLOCK_LEVELS) : 40}]
set clock_branches [dict create]
set clock_buffers [dict create]
proc clock_branch {leaf_net reference_inst} {
    global clock_branches clock_buffers block added_nets added_insts
    if {[dict exists $clock_branches $leaf_net]} {
        return [dict get $clock_branches $leaf_net]
    }
    set driver [$leaf_net getFirstOutput]
    if {$driver eq "NULL"} {
        error "clock net [$leaf_net getName] has no driver"
    }
    set leaf_driver [$driver getInst]
    set input [find_iterm $leaf_driver A]
    if {[$input getNet] eq "NULL"} {
        error "clock buffer [$leaf_driver getName] has no input net"
    }
    set index [expr {[dict size $clock_branches] + 1}]
    set buffer [new_inst [[$leaf_driver getMaster] getName] eco_drained_clock_$index]
    set net [odb::dbNet_create $block eco_drained_clock_${index}_net]
    $net setSigType CLOCK
    lappend added_nets $net
    odb::dbITerm_connect [find_iterm $buffer A] [$input getNet]
    odb::dbITerm_connect [find_iterm $buffer Y] $net
    dict set clock_branches $leaf_net $net
    dict set clock_buffers $buffer $leaf_driver
    lappend added_insts $buffer
    puts "clock branch: [$buffer getName] on [[$input getNet] getName] for the new flops of [$leaf_net getName]"
    return $net
}
# "tree", on trial: the new flops of a leaf of more than four sinks get a
# copy of the whole clock path above that leaf, each buffer of the same
# master and beside the one it copies, fed from the clock port's net. Only
# that net, common to every register of the clock, gains a pin, beside the
# first buffer of the tree.
proc clock_tree_copy {leaf_net} {
    global clock_branches clock_buffers block added_nets added_insts
    if {[dict exists $clock_branches $leaf_net]} {
        return [dict get $clock_branches $leaf_net]
    }
    set path {}
    set net $leaf_net
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has neither a driver nor a port"
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            error "clock path above [$leaf_net getName] passes [$inst getName] ([[$inst getMaster] getName]), not a buffer or inverter"
        }
        set path [linsert $path 0 [list $inst [[lindex $inputs 0] getMTerm] [$driver getMTerm]]]
        set net [[lindex $inputs 0] getNet]
        if {[llength $path] > 40} {
            error "clock path above [$leaf_net getName] has no port within 40 cells"
        }
    }
    global clock_levels
    if {[llength $path] > $clock_levels} {
        puts "clock tree copy: [llength $path] cells above [$leaf_net getName], more than $clock_levels, the leaf is taken"
        dict set clock_branches $leaf_net $leaf_net
        return $leaf_net
    }
    set index [expr {[dict size $clock_branches] + 1}]
    set level 0
    foreach step $path {
        lassign $step original input_mterm output_mterm
        incr level
        set buffer [new_inst [[$original getMaster] getName] eco_drained_clock_${index}_$level]
        odb::dbITerm_connect [$buffer findITerm [$input_mterm getName]] $net
        set net [odb::dbNet_create $block eco_drained_clock_${index}_${level}_net]
        $net setSigType CLOCK
        lappend added_nets $net
        odb::dbITerm_connect [$buffer findITerm [$output_mterm getName]] $net
        dict set clock_buffers $buffer $original
        lappend added_insts $buffer
    }
    dict set clock_branches $leaf_net $net
    set port_net [[[lindex $path 0 0] findITerm [[lindex $path 0 1] getName]] getNet]
    puts "clock tree copy: $level cells from [$port_net getName] for the new flops of [$leaf_net getName]"
    return $net
}
set added_insts {}
set anchors [dict create]
set port_targets {}
foreach target [dict get $cones targets] {
    if {[dict get $target kind] eq "register"} {
        if {[dict exists $registers [dict get $target name]]} {
            error "register [dict get $target name] is in the database already"
        }
        set inst [new_inst [dict get $target type] [dict get $target cell]]
        dict for {pin bit} [dict get $target pins] {
            odb::dbITerm_connect [find_iterm $inst $pin] [cone_net $bit]
        }
        set reference [dict get $target reference]
        if {$reference eq ""} {
            error "register [dict get $target name] names no register to share a clock net with"
        }
        set reference_inst [find_register $reference]
        set clock_net [[find_iterm $reference_inst CLK] getNet]
        if {$clock_method eq "branch" && [llength [$clock_net getITerms]] > $branch_sinks} {
            set clock_net [clock_branch $clock_net $reference_inst]
        } elseif {$clock_method eq "tree" && [llength [$clock_net getITerms]] > $branch_sinks} {
            set clock_net [clock_tree_copy $clock_net]
        }
        odb::dbITerm_connect [find_iterm $inst CLK] $clock_net
        dict set anchors $inst $reference_inst
        lappend added_insts $inst
    } else {
        lappend port_targets $target
    }
}

dict for {name cell} [dict get $cones cells] {
    set inst [new_inst [dict get $cell type] eco_drained_[string trimleft $name _]]
    dict for {pin bit} [dict get $cell pins] {
        odb::dbITerm_connect [find_iterm $inst $pin] [cone_net $bit]
    }
    lappend added_insts $inst
}

# A changed output port keeps its buffer, whose input moves to the new cone.
# The old cone is then swept back from the net it left.
set swept_from {}
foreach target $port_targets {
    set name [dict get $target name]
    set bterm [$block findBTerm $name]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "port $name has no output buffer"
    }
    set input [find_iterm [$driver getInst] A]
    lappend swept_from [$input getNet]
    odb::dbITerm_disconnect $input
    odb::dbITerm_connect $input [cone_net [dict get $target pins A]]
    puts "port $name: buffer [[$driver getInst] getName] moved to the new cone"
}

set removed {}
while {[llength $swept_from]} {
    set net [lindex $swept_from 0]
    set swept_from [lrange $swept_from 1 end]
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0} continue
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp $sequential_masters [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$iterm isOutputSignal] && ![$input isSpecial]} {
                lappend swept_from $input
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
puts "cells added: [llength $added_insts], cells swept: [llength $removed]"
set file [open $build/reports/5_eco.swept.txt w]
puts $file [join [lsort $removed] "\n"]
close $file

# ============================================================================
# Placement of the new cells
# ============================================================================
# A new flop goes beside the register whose clock net it shares. Each new
# gate goes to the mean of its nets' centres, taken over the pins of the
# other cells, and the rounds repeat so that a chain of new gates spreads
# between its ends. Legalization then finds free sites with every start
# cell locked.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Pins of a net other than the cell's own, new cells only once placed
proc net_points {net skip} {
    global position added
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip} continue
        if {[dict exists $added $inst]} {
            if {[dict exists $position $inst]} {
                lappend points [dict get $position $inst]
            }
        } else {
            lappend points [inst_center $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    return $points
}

set added [dict create]
foreach inst $added_insts {
    dict set added $inst 1
}
set position [dict create]
dict for {inst reference_inst} $anchors {
    dict set position $inst [inst_center $reference_inst]
}
dict for {inst reference_inst} $clock_buffers {
    dict set position $inst [inst_center $reference_inst]
}

# The gate that drives a new flop's data input stands beside the flop
set fixed [concat [dict keys $anchors] [dict keys $clock_buffers]]
foreach {inst reference_inst} $anchors {
    set driver [[[find_iterm $inst D] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $added [$driver getInst]]} {
        dict set position [$driver getInst] [inst_center $reference_inst]
        lappend fixed [$driver getInst]
    }
}
for {set round 0} {$round < 60} {incr round} {
    foreach inst $added_insts {
        if {$inst in $fixed} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set points [net_points $net $inst]
            if {![llength $points]} continue
            set net_x 0.0
            set net_y 0.0
            foreach point $points {
                set net_x [expr {$net_x + [lindex $point 0]}]
                set net_y [expr {$net_y + [lindex $point 1]}]
            }
            lappend xs [expr {$net_x / [llength $points]}]
            lappend ys [expr {$net_y / [llength $points]}]
        }
        if {[llength $xs]} {
            dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

# A start net that reaches a new cell more than 15 um from its driver gets
# a buffer beside the driver, which takes the new loads. The start path
# then sees one buffer input beside its driver instead of the new wire,
# which its extracted parasitics would not show during repair.
# Nets go in the order of their names, so that the buffers' names and
# places repeat from run to run. The test runs on the estimated places, and
# again once the new cells are legalized: in a trial the legalizer moved a
# gate 12 um further, and three start nets of tile 7's stream then carried
# a 27 um branch through the crowded region to it; in release run m10 a
# 34 um branch on tile 7's count[1] cost 76.9 ps (runs/d03.rst).
set isolation_um 15.0
set isolated 0
set start_nets [dict create]
foreach net $boundary_nets {
    dict set start_nets [$net getName] $net
}
proc isolate {placed} {
    global start_nets added position dbu isolation_um isolated added_nets added_insts block
    set count 0
    foreach name [lsort [dict keys $start_nets]] {
        set net [dict get $start_nets $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [inst_center [$driver getInst]]
        set loads {}
        set far 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $added $inst]} continue
            if {[string match eco_drained_isolation_* [$inst getName]]} continue
            lappend loads $iterm
            if {$placed} {
                lassign [inst_center $inst] x y
            } else {
                lassign [dict get $position $inst] x y
            }
            set distance [expr {(abs($x - [lindex $source 0]) + abs($y - [lindex $source 1])) / $dbu}]
            if {$distance > $isolation_um} {
                set far 1
            }
        }
        if {!$far} continue
        incr isolated
        incr count
        set buffer [new_inst BUFx2_ASAP7_75t_R eco_drained_isolation_$isolated]
        set output [odb::dbNet_create $block eco_drained_isolation_${isolated}_net]
        lappend added_nets $output
        foreach iterm $loads {
            odb::dbITerm_disconnect $iterm
            odb::dbITerm_connect $iterm $output
        }
        odb::dbITerm_connect [find_iterm $buffer A] $net
        odb::dbITerm_connect [find_iterm $buffer Y] $output
        dict set position $buffer $source
        dict set added $buffer 1
        lappend added_insts $buffer
        if {$placed} {
            set master [$buffer getMaster]
            $buffer setLocation [expr {int([lindex $source 0] - [$master getWidth] / 2)}] \
                [expr {int([lindex $source 1] - [$master getHeight] / 2)}]
            $buffer setPlacementStatus PLACED
        }
    }
    return $count
}
set isolated_estimated [isolate 0]
puts "isolation buffers at the estimated places: $isolated_estimated of [dict size $start_nets] start nets"

foreach inst $added_insts {
    if {![dict exists $position $inst]} {
        error "no place found for [$inst getName]"
    }
    lassign [dict get $position $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc legalize {block start_location} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_location [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach inst $locked {
        if {[dict get $start_location [$inst getName]] ne [$inst getLocation]} {
            incr moved
        }
    }
    if {$moved} {
        error "legalization moved $moved start cells"
    }
}
legalize $block $start_location
set isolated_placed [isolate 1]
puts "isolation buffers at the legalized places: $isolated_placed more"
if {$isolated_placed} {
    legalize $block $start_location
}

# The crossing bounds name the registers of each clock when they are read,
# so they are read again to take in the new flops.
source constraints/rast_top.crossings.sdc

foreach inst $added_insts {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    set driver [[[$clock getNet] getFirstOutput] getInst]
    lassign [inst_center $inst] x y
    lassign [inst_center $driver] driver_x driver_y
    puts [format "%s: clock net %s, %.1f um from its driver" [$inst getName] [[$clock getNet] getName] \
        [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]]
}

# ============================================================================
# Repair of the new paths
# ============================================================================
# The start nets keep their extracted parasitics. New and changed nets are
# estimated from placement, as in the released top's post-route ECO.
est::set_parasitics_src placement
foreach net $added_nets {
    rsz::repair_net_cmd [sta::find_net [$net getName]] 0 $slew_margin $cap_margin
}

set middle [timing_figures]
puts [format "edited: setup %.1f ps SS, hold %.1f ps SS and %.1f ps FF, %d slew and %d load violators" \
    {*}$middle]
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} > $build/reports/5_eco.edited_timing.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} >> $build/reports/5_eco.edited_timing.txt
# Start cells and nets are held, so that only the new paths are repaired:
# a wider start cell would move its neighbours. Buffer removal is barred, so
# that no start cell is removed but the swept ones.
foreach inst [$block getInsts] {
    if {[dict exists $start_master [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[dict exists $start_terms [$net getName]]} {
        $net setDoNotTouch 1
    }
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -skip_pin_swap \
    -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_buffer_removal
legalize $block $start_location
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

set gone {}
dict for {name -} $start_master {
    if {[$block findInst $name] eq "NULL" && $name ni $removed
            && ![regexp {^(FILLER|DECAP)} [dict get $start_master $name]]} {
        lappend gone $name
    }
}
if {[llength $gone]} {
    error "repair removed [llength $gone] start cells: [lrange $gone 0 9]"
}

# ============================================================================
# Routing
# ============================================================================
# ECO_ROUTE selects the method. "full", the method of release run m10,
# removes the wires of every changed net and runs the detailed router on
# the whole database. "held" routes the changed nets with every other
# wire held (route.tcl, splice.tcl), and is on trial (runs/d02.rst).
#
# The new nets keep about two free tracks from other wires on M4 to M7,
# where their long runs lie, and the default spacing on M2 and M3: in
# release run m10 one new net ran 48 um on M6 beside a scan enable net and
# added 5.6 fF to it, and 3,294 scan enable pins lost 3 to 10 ps of setup
# (runs/d03.rst, runs/d04.rst).
create_ndr -name eco_space -spacing {M2:M3 *1 M4:M5 0.120 M6:M7 0.160}
set spaced 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $start_terms [$net getName]]} {
        assign_ndr -ndr eco_space -net [$net getName]
        incr spaced
    }
}
puts "new nets with the spacing rule: $spaced"
if {$route_method eq "full"} {
    # Wires are removed from every net whose pins changed or whose cells moved
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_master $name] ||
            [dict get $start_master $name] ne [[$inst getMaster] getName] ||
            [dict get $start_location $name] ne [$inst getLocation]} {
            dict set changed $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set touched [expr {![dict exists $start_terms [$net getName]] ||
            [dict get $start_terms [$net getName]] ne [net_terms $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $changed [[$iterm getInst] getName]]} {
                set touched 1
            }
        }
        if {$touched} {
            incr rerouted
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "nets to route again: $rerouted"
    global_route -end_incremental {*}$grt_flags -congestion_report_file $build/reports/5_eco.congestion.rpt
    if {$keep_guides ne "none"} {
        puts "start guides given back to [restore_guides $block $start_terms $start_guides] nets"
    }

} else {
    # Every net whose pins changed or whose cells moved is routed again, in a
    # session of its own (route.tcl), with every other net's wires held. Their
    # wires are removed, but on start nets that only gain loads.
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_master $name] ||
            [dict get $start_master $name] ne [[$inst getMaster] getName] ||
            [dict get $start_location $name] ne [$inst getLocation]} {
            dict set changed $name 1
        }
    }
    set to_route {}
    set grown {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set touched [expr {![dict exists $start_terms [$net getName]] ||
            [dict get $start_terms [$net getName]] ne [net_terms $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $changed [[$iterm getInst] getName]]} {
                set touched 1
            }
        }
        if {!$touched} continue
        set name [$net getName]
        lappend to_route $name
        # A start net that only gains loads on new cells keeps its wires, and
        # gets branches to the new pins (route.tcl)
        set is_grown [expr {[dict exists $start_terms $name] && [$net getWire] ne "NULL"}]
        if {$is_grown} {
            set terms [net_terms $net]
            foreach term [dict get $start_terms $name] {
                if {$term ni $terms} {
                    set is_grown 0
                    break
                }
            }
            foreach iterm [$net getITerms] {
                set inst_name [[$iterm getInst] getName]
                if {[dict exists $start_master $inst_name] && [dict exists $changed $inst_name]} {
                    set is_grown 0
                } elseif {![dict exists $start_master $inst_name] && [$iterm isOutputSignal]} {
                    set is_grown 0
                }
            }
        }
        if {$is_grown} {
            lappend grown $name
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set to_route [lsort $to_route]
    set grown    [lsort $grown]
    puts "nets to route again: [llength $to_route], of which [llength $grown] keep their wires and grow"
    # The incremental global route gives the changed nets guides in the edited
    # database, for the cleanup route of splice.tcl. It removes the wires of
    # the nets that it routes, so the growing nets' wires are put back.
    set grown_ops [dict create]
    foreach name $grown {
        dict set grown_ops $name [wire_ops [$block findNet $name]]
    }
    global_route -end_incremental {*}$grt_flags -congestion_report_file $build/reports/5_eco.congestion.rpt
    dict for {name ops} $grown_ops {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        wire_encode $block $net $ops
    }

}

set fill_cells {}
foreach vt $kit_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
# Start fill goes back wherever no new cell stands. Where a new cell took
# part of a fill cell's span, the rest is filled again with fill of that
# cell's flavour, largest first, since filler_placement would ignore the
# fill that is back and fill over it.
set taken [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_master [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set restored 0
set refilled 0
foreach entry $start_fill {
    lassign $entry name master_name x y orient status
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set spans {}
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
                lappend spans $span
            }
        }
    }
    if {![llength $spans]} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr restored
        continue
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavour
    set gaps {}
    set from $x
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span span_min span_max
        if {$span_min > $from} {
            lappend gaps [list $from $span_min]
        }
        set from [expr {max($from, $span_max)}]
    }
    if {$from < $x_max} {
        lappend gaps [list $from $x_max]
    }
    set piece 0
    foreach gap $gaps {
        lassign $gap from to
        while {$from < $to} {
            set placed 0
            foreach cell $fill_cells {
                if {![string match *_$flavour $cell]} continue
                set fill [$db findMaster $cell]
                if {$from + [$fill getWidth] <= $to} {
                    set inst [odb::dbInst_create $block $fill ${name}_eco[incr piece]]
                    $inst setOrient $orient
                    $inst setLocation $from $y
                    $inst setPlacementStatus $status
                    set from [expr {$from + [$fill getWidth]}]
                    incr refilled
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                error "no fill fits [expr {($to - $from) / double($site_width)}] sites at ($from, $y)"
            }
        }
    }
}
puts "start fill: $restored of [llength $start_fill] put back, $refilled new fill cells beside new cells"
global_connect
check_placement -verbose

if {$route_method eq "held"} {
    # ============================================================================
    # Edited database
    # ============================================================================
    write_db $build/5_eco_edit.odb
    write_def $build/5_eco_edit.def
    set file [open $build/5_eco.to_route.txt w]
    puts $file [join $to_route "\n"]
    close $file
    # Each growing net with the pins it gains
    set file [open $build/5_eco.grown.txt w]
    foreach name $grown {
        set gained {}
        foreach term [net_terms [$block findNet $name]] {
            if {$term ni [dict get $start_terms $name]} {
                lappend gained $term
            }
        }
        puts $file [list $name $gained]
    }
    close $file

    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
            if {![dict exists $start_master $name]} {
                incr added
            } elseif {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
                incr resized
            }
        }
    }
    set file [open $build/reports/5_eco_edit.summary.txt w]
    puts $file "Functional ECO on $start/6_final.odb, [ord::thread_count] threads"
    puts $file ""
    puts $file [format "%-34s %8d" "cells copied from the new netlist" [llength $added_insts]]
    puts $file [format "%-34s %8d" "cells added in all" $added]
    puts $file [format "%-34s %8d" "start cells resized" $resized]
    puts $file [format "%-34s %8d" "start cells swept" [llength $removed]]
    puts $file [format "%-34s %8d" "nets whose pins changed or moved" [llength $to_route]]
    puts $file [format "%-34s %8d" "  of them start nets that grow" [llength $grown]]
    puts $file ""
    puts $file [format "%-34s %10s %10s" "estimate, before repair (ps)" start edited]
    foreach label {"worst setup slack SS" "worst hold slack SS" "worst hold slack FF"} \
            old [lrange $before 0 2] new [lrange $middle 0 2] {
        puts $file [format "%-34s %10.1f %10.1f" $label $old $new]
    }
    close $file
    puts "5_eco edit: [llength $added_insts] cells copied, $added added in all, [llength $removed] swept, [llength $to_route] nets to route"

} else {
    # The router reads the tapered vias of a net with a non-default rule with
    # the rule's spacing, so the rules are set aside on nets whose wires stay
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
    # router's log, as in splice.tcl.
    set drc_report $build/reports/5_eco.drc.rpt
    set route_log  $build/reports/5_eco.route.log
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
            write_db $build/5_eco.rejected.odb
            error "detailed route stopped in attempt $attempts: $message"
        }
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ ""} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
            write_db $build/5_eco.rejected.odb
            error "detailed route stopped on $pin, whose net has no wires to remove"
        }
        puts "removing the wires of [[$iterm getNet] getName] for $pin, route again"
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr rerouted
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
    write_db $build/5_eco.odb

    # ============================================================================
    # Summary
    # ============================================================================
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
            if {![dict exists $start_master $name]} {
                incr added
            } elseif {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
                incr resized
            }
        }
    }
    set file [open $build/reports/5_eco.summary.txt w]
    puts $file "Functional ECO on $start/6_final.odb, [ord::thread_count] threads"
    puts $file ""
    puts $file [format "%-34s %8d" "cells copied from the new netlist" [llength $added_insts]]
    puts $file [format "%-34s %8d" "cells added in all" $added]
    puts $file [format "%-34s %8d" "start cells resized" $resized]
    puts $file [format "%-34s %8d" "start cells swept" [llength $removed]]
    puts $file [format "%-34s %8d" "nets routed again" $rerouted]
    puts $file [format "%-34s %8d" "router runs" $attempts]
    puts $file [format "%-34s %8d" "router violations" $violations]
    puts $file ""
    puts $file [format "%-34s %10s %10s" "estimate, before repair (ps)" start edited]
    foreach label {"worst setup slack SS" "worst hold slack SS" "worst hold slack FF"} \
            old [lrange $before 0 2] new [lrange $middle 0 2] {
        puts $file [format "%-34s %10.1f %10.1f" $label $old $new]
    }
    close $file
    puts "5_eco: [llength $added_insts] cells copied, $added added in all, [llength $removed] swept, $rerouted nets routed again, $violations violations"
}
