# ----------------------------------------------------------------------------
# cts.tcl
# Top clock trees and repair at SS and FF
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/port_registers.tcl

read_db $build/3_place.odb

# Mirroring runs first, in a session that has only read the database. Run
# after the tree's repair at 8 threads, it flipped one more NAND2 in 3 of 9
# runs on equal input, while 18 fresh sessions on one database all agreed.
optimize_mirroring
source [file dirname [info script]]/../common/settings.tcl
read_sdc constraints/rast_top.func.sdc

set block [ord::get_db_block]
file mkdir $build/reports

proc report_slack {label} {
    puts [format "%-28s WNS %8.1f ps  TNS %10.1f ps  hold %8.1f ps" $label \
        [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ff]]
}

# ============================================================================
# Macro clock pins
# ============================================================================
# The tree builder puts macros and clock gates on one macro tree, clustered
# across the whole die, and the SRAMs, which have no insertion delay of their
# own, came out clocked well ahead of the registers. The SRAM and tile clock
# pins therefore leave core_clk here, the builder balances the registers
# against the clock gates' subtrees alone, and the macros join the built
# tree below.
set srams {}
set tiles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in [list $queue_master $buffer_master]} {
        lappend srams $inst
    } elseif {$master eq $tile_master} {
        lappend tiles $inst
    }
}
set core_net [$block findNet core_clk]
set macro_pins {}
foreach inst $srams {
    lappend macro_pins [$inst findITerm rclk] [$inst findITerm wclk]
}
foreach inst $tiles {
    lappend macro_pins [$inst findITerm core_clk]
}
foreach iterm $macro_pins {
    if {[$iterm getNet] ne $core_net} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on core_clk"
    }
    $iterm disconnect
}
puts "macro clock pins set aside: [llength $macro_pins]"

# ============================================================================
# Clock gates among their registers
# ============================================================================
# Placement leaves each clock gate by its enable logic, and the builder puts
# the root of the gated tree at the centre of the registers. The gate's one
# drive strength then drove that wire with 230 ps of slew (r03), so each gate
# is moved to the centre of its registers and its enable takes the long wire.
proc centre_gate {inst} {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        return 0
    }
    $inst setLocation [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] \
        [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    return 1
}

set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates [centre_gate $inst]
}
detailed_placement
puts "clock gates moved among their registers: $gates"

# ============================================================================
# Trees
# ============================================================================
# Each clock gets its own tree from its west pin, with clock wires estimated
# on M5. The stream outputs' 40 clock gates sit together at the east end,
# where the double spacing of their roots cost global routing its rounds.
# The builder puts the 57 core_clk clock gates on a tree of their own and
# balances it against the free registers' tree with delay buffers. Counting
# the gates' subtrees as insertion delay there, with three buffer sizes,
# left the gated registers up to 270 ps after the free ones (r02). Of four
# trees built on the same placement (r03), one buffer size without that
# count gave the least setup and hold loss before repair: -108.8 ps setup
# and -116.7 ps hold at FF, against -184.5 and -135.8 ps.
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -repair_clock_nets \
    -no_insertion_delay \
    -apply_ndr none

# ============================================================================
# Delay below the root
# ============================================================================
# A tile's own tree takes 244 ps at SS, and even the root buffer, 175 ps
# from the port, sits up to 250 um from a tile's clock pin. Hung as early as
# the tree allows, the tiles' registers were still clocked 97 ps after the
# top's (r03). The top's tree therefore starts behind a chain of buffers
# beside the root (BUFx12f, about 18 ps each at SS), and the tiles take the
# root buffer's output ahead of it.
set root_delay_buffers 5
set root [$block findInst clkbuf_0_core_clk]
if {$root eq "NULL"} {
    error "no root buffer clkbuf_0_core_clk"
}
set root_net [[$root findITerm Y] getNet]
set root_loads [lmap iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
}]
lassign [$root getLocation] root_x root_y
set input $root_net
for {set stage 0} {$stage < $root_delay_buffers} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clkbuf_delay_${stage}_core_clk]
    set net [odb::dbNet_create $block clkbuf_delay_${stage}_core_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    set input $net
}
foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $input
}
detailed_placement

# ============================================================================
# Arrivals
# ============================================================================
# Latest rising arrival at a pin in each corner (ps)
proc rise_arrivals {pin} {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set found [dict create]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} continue
        set time [expr {[$path arrival] * 1e12}]
        if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
            dict set found $corner $time
        }
    }
    $paths finish
    return $found
}

# Insertion delay of the tile's own tree from its Liberty view (ps). A view
# written before the tile had a tree gives a minimum of 0, and its arcs are
# then timed at an ideal clock, so its insertion counts as 0.
proc tile_insertion {corner} {
    set file [open $::env(TILE_VIEWS)/rast_tile.$corner.lib]
    set text [read $file]
    close $file
    set start [string first {pin("core_clk")} $text]
    set end   [string first {pin(} $text [expr {$start + 1}]]
    set block [string range $text $start $end]
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $block -> early] ||
        ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $block -> late]} {
        error "no clock tree path for core_clk in the $corner view"
    }
    return [expr {$early == 0 ? 0.0 : $late}]
}

# ============================================================================
# Core tree taps
# ============================================================================
proc tree_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack -max -corner ss

# Core tree buffers with their arrival at SS and output location. Chains
# and hookups are no taps, so that the macros' loads stay off the registers.
proc core_taps {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        if {[tree_root [[$inst findITerm Y] getNet]] ne "core_clk"} continue
        set arrival [rise_arrivals [$inst getName]/Y]
        if {![dict exists $arrival ss]} continue
        lassign [[$inst findITerm Y] getAvgXY] - x y
        lappend found [list $inst [dict get $arrival ss] $x $y]
    }
    return $found
}

# The tap whose arrival is nearest the wanted one, a wire length and the
# drive buffer of a far tap weighed in, among those within the radius (um)
# where there are any. A long wire's own delay grows with the square of its
# length (half RC on M5, ps/um2): without it, the tiles took the root buffer
# across the die and came 100 ps late.
set wire_delay 0.0017
proc nearest_tap {wanted x y {radius 0} {drive 0.0}} {
    global taps wire_delay hang_reach_um
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_cost 0
    set near {}
    foreach tap $taps {
        lassign $tap inst arrival tap_x tap_y
        if {$radius <= 0 || abs($tap_x - $x) + abs($tap_y - $y) <= $radius * $dbu} {
            lappend near $tap
        }
    }
    if {![llength $near]} {
        set near $taps
    }
    foreach tap $near {
        lassign $tap inst arrival tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set delay [expr {30.0 + 0.15 * $distance + $wire_delay * $distance ** 2}]
        if {$distance > $hang_reach_um} {
            set delay [expr {$delay + $drive}]
        }
        set cost [expr {abs($arrival + $delay - $wanted)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    return $best
}

# A buffer hung far from its tap gets a second one beside the tap, so that
# the long wire loads neither the tap nor the tree above it. With the eight
# tiles' wires on it, the root buffer switched with 150 ps of slew (r03).
proc hang_drive {buffer tap} {
    global block cts_root_buffer hang_reach_um
    set dbu [$block getDbUnitsPerMicron]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    set drive [$block findInst [$buffer getName]_drive]
    lassign [$buffer getLocation] x y
    lassign [[$tap findITerm Y] getAvgXY] - tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) <= $hang_reach_um * $dbu} {
        if {$drive ne "NULL"} {
            set net [[$drive findITerm Y] getNet]
            odb::dbInst_destroy $drive
            odb::dbNet_destroy $net
        }
        $input connect [[$tap findITerm Y] getNet]
        return ""
    }
    if {$drive eq "NULL"} {
        set drive [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] [$buffer getName]_drive]
        set net [odb::dbNet_create $block [$buffer getName]_drive]
        [$drive findITerm Y] connect $net
    } else {
        [$drive findITerm A] disconnect
    }
    [$drive findITerm A] connect [[$tap findITerm Y] getNet]
    $input connect [[$drive findITerm Y] getNet]
    $drive setLocation $tap_x $tap_y
    $drive setPlacementStatus PLACED
    return $drive
}
set hang_reach_um 60

# ============================================================================
# Register arrivals
# ============================================================================
# The builder balances the clock gates' inputs against the free registers,
# so the gated registers come the gate and its own tree later. The free
# ones were clocked 112 ps ahead of the mean at SS, and single gates from
# 72 ps ahead to 61 ps behind it (r04). Through scan_en nearly every
# register is a port register, which sign-off holds within 5% of the
# period of the mean. Each clock gate and each cluster of free registers is
# therefore centred on one target: a gate later than that is hung from an
# earlier tap, and an early group gets a chain of clock buffers ahead of its
# pins. Groups are judged by the middle of their range, not their mean, so
# that a spread-out group keeps both ends inside.

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Clock gate above a register, or NULL for a free one
proc register_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Groups as {kind loads times}, times by corner. A gate is driven at its
# clock pin, and free registers by their net in clusters along the die.
# With leaves set, gated registers are grouped by their own net instead.
proc balance_groups {{leaves 0}} {
    global block cts_balance_cluster_um
    set dbu [$block getDbUnitsPerMicron]
    set gates [dict create]
    set nets [dict create]
    dict for {pin times} [clock_register_arrivals core_clk] {
        if {![dict exists $times ss]} continue
        set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
        set gate [register_gate [$iterm getInst]]
        if {$gate ne "NULL" && !$leaves} {
            dict lappend gates $gate $times
        } else {
            lassign [$iterm getAvgXY] - x y
            set kind [expr {$gate eq "NULL" ? "free" : "leaf"}]
            dict lappend nets [list $kind [$iterm getNet]] [list $x $iterm $times]
        }
    }
    set groups {}
    dict for {gate members} $gates {
        lappend groups [list gate [list [$gate findITerm CLK]] $members]
    }
    dict for {key members} $nets {
        set kind [lindex $key 0]
        set loads {}
        set times {}
        set start ""
        foreach member [lsort -integer -index 0 $members] {
            lassign $member x iterm time
            if {$start ne "" && $x - $start > $cts_balance_cluster_um * $dbu} {
                lappend groups [list $kind $loads $times]
                set loads {}
                set times {}
                set start ""
            }
            if {$start eq ""} {
                set start $x
            }
            lappend loads $iterm
            lappend times $time
        }
        lappend groups [list $kind $loads $times]
    }
    return $groups
}

# Offset of a group's middle from the target at each corner
proc group_offsets {times} {
    global balance_targets
    set found {}
    dict for {corner target} $balance_targets {
        set values [lmap entry $times {dict get $entry $corner}]
        set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
        dict set found $corner [expr {$middle - $target}]
    }
    return $found
}

# Chain length that leaves the least error at the worse corner
proc chain_stages {offsets} {
    global cts_balance_step_ps
    set best 0
    set best_error 1e9
    for {set stages 0} {$stages <= 16} {incr stages} {
        set error 0.0
        dict for {corner offset} $offsets {
            set error [expr {max($error, abs($offset + $stages * [dict get $cts_balance_step_ps $corner]))}]
        }
        if {$error < $best_error - 0.5} {
            set best $stages
            set best_error $error
        }
    }
    return $best
}

# A chain of clock buffers between the loads and their net, at the loads'
# centre
set balance_chains 0
set balance_buffers 0
proc delay_loads {loads stages} {
    global block cts_root_buffer balance_chains balance_buffers
    set master [[ord::get_db] findMaster $cts_root_buffer]
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set input [[lindex $loads 0] getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name clock_delay_${balance_chains}_$stage
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set input $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    incr balance_chains
    incr balance_buffers $stages
}

# Gates beside their trees
# The builder puts the gated tree's root up to 20 um from the gate, and the
# gate's one drive strength crossed that wire in 68 ps at SS, where a gate
# beside its tree took 44 ps. Each core_clk gate therefore moves again, now
# to the centre of its tree's first buffers, and the strong buffer above it
# takes the longer wire.
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[tree_root [[$inst findITerm CLK] getNet]] ne "core_clk"} continue
    incr moved_gates [centre_gate $inst]
}
detailed_placement
estimate_parasitics -placement
puts "core_clk gates moved beside their trees: $moved_gates"

# Targets from the gated registers, which are most of them. The lift is
# taken in chain steps, so that it is alike at every corner.
set gated_times {}
foreach group [balance_groups] {
    lassign $group kind loads times
    if {$kind eq "gate"} {
        lappend gated_times {*}$times
    }
}
set balance_targets {}
foreach corner $corners {
    set values [lmap entry $gated_times {dict get $entry $corner}]
    set scale [expr {[dict get $cts_balance_step_ps $corner] / [dict get $cts_balance_step_ps ss]}]
    set lift [expr {$cts_balance_lift_ps * $scale}]
    dict set balance_targets $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values] + $lift}]
}

# Tree buffers above a net, with their arrival at SS and location
proc ancestors {net} {
    set found {}
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return $found
        }
        set arrival [rise_arrivals [$driver getName]/Y]
        lassign [[$driver findITerm Y] getAvgXY] - x y
        lappend found [list $driver [dict get $arrival ss] $x $y]
        set net [[$driver findITerm A] getNet]
    }
}

# A late gate is hung a step early from a buffer higher on its own branch
# and near it, so that a chain can bring it back. The branch keeps the
# gate's mix of wire and buffers, which the corners scale alike. Hung from
# the root across the die instead, three east gates came out 20 ps late at
# SS and 45 ps late at FF.
set advanced [dict create]
foreach group [balance_groups] {
    lassign $group kind loads times
    if {$kind ne "gate"} continue
    set offset [dict get [group_offsets $times] ss]
    if {$offset <= $cts_balance_late_ps} continue
    set pin [lindex $loads 0]
    set gate [$pin getInst]
    set arrival [dict get [rise_arrivals [$gate getName]/CLK] ss]
    lassign [$pin getAvgXY] - x y
    set step [dict get $cts_balance_step_ps ss]
    set taps {}
    foreach tap [lrange [ancestors [$pin getNet]] 1 end] {
        lassign $tap inst tap_arrival tap_x tap_y
        if {abs($tap_x - $x) + abs($tap_y - $y) <= $cts_balance_reach_um * [$block getDbUnitsPerMicron]} {
            lappend taps $tap
        }
    }
    if {![llength $taps]} continue
    set tap [nearest_tap [expr {$arrival - $offset - $step}] $x $y 0 $step]
    set name gate_clock_[dict size $advanced]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $pin disconnect
    $pin connect $net
    hang_drive $buffer $tap
    dict set advanced $gate [format "%s %.1f ps late, from %s" [$gate getName] $offset [$tap getName]]
}
detailed_placement
estimate_parasitics -placement

# Early groups, gates and free clusters first and then single gated leaves
proc balance_pass {leaves threshold} {
    global balance_chains
    set before $balance_chains
    foreach group [balance_groups $leaves] {
        lassign $group kind loads times
        if {$leaves && $kind ne "leaf"} continue
        set offsets [group_offsets $times]
        set stages [chain_stages $offsets]
        if {$stages == 0} continue
        set now [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]
        if {$now <= $threshold} continue
        delay_loads $loads $stages
    }
    detailed_placement
    estimate_parasitics -placement
    return [expr {$balance_chains - $before}]
}
for {set pass 0} {$pass < $cts_balance_passes} {incr pass} {
    set chains [balance_pass 0 0.0]
    puts "register balance pass $pass: $chains chains"
    if {!$chains} break
}
puts "register balance on leaves: [balance_pass 1 $cts_balance_leaf_ps] chains"
set target_text [join [lmap {corner target} $balance_targets {format "%s %.1f" $corner $target}] ", "]
puts [format "register balance: targets %s ps, %d gates hung earlier, %d chains of %d buffers" \
    $target_text [dict size $advanced] $balance_chains $balance_buffers]
dict for {gate line} $advanced {
    puts "  $line"
}

# ============================================================================
# Macros on the core tree
# ============================================================================
# Each SRAM and each tile takes a buffer beside its clock pins, driven from
# the core tree buffer whose arrival at SS best meets the macro's target: the
# registers' mean for an SRAM, and for a tile that mean less its own tree's
# insertion delay, so that its registers are clocked with the top's. A
# buffer's own delay and about 0.15 ps a micron of wire are allowed for, and
# each choice is made once more with the error of the first taken off.
set register_times {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clocks [get_property [sta::find_pin [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "core_clk"} continue
    set arrival [rise_arrivals [$inst getName]/CLK]
    if {[dict exists $arrival ss]} {
        lappend register_times [dict get $arrival ss]
    }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set insertion [tile_insertion ss]

set taps [core_taps]

# An SRAM takes a tap near it. Free to choose, all twelve took the root
# buffer across the die, whose added load then made the registers 130 ps
# later than measured, and the SRAMs were left 200 ps ahead of them (r03).
set sram_tap_radius_um 60
set hung {}
foreach inst [concat $srams $tiles] {
    if {$inst in $tiles} {
        set pins [list [$inst findITerm core_clk]]
        set target [expr {$register_mean - $insertion}]
        set radius 0
    } else {
        set pins [list [$inst findITerm rclk] [$inst findITerm wclk]]
        set target $register_mean
        set radius $sram_tap_radius_um
    }
    lassign [[lindex $pins 0] getAvgXY] - x y
    set tap [nearest_tap $target $x $y $radius]
    set name macro_clock_[llength $hung]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach pin $pins {
        $pin connect $net
    }
    set drive [hang_drive $buffer $tap]
    lappend hung [list $inst [lindex $pins 0] $buffer $tap $target $radius $drive]
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack -max -corner ss

set macro_report {}
foreach entry $hung {
    lassign $entry inst pin buffer tap target radius
    set pin_name [$inst getName]/[[$pin getMTerm] getName]
    set error [expr {[dict get [rise_arrivals $pin_name] ss] - $target}]
    lassign [$pin getAvgXY] - x y
    set second [nearest_tap [expr {$target - $error}] $x $y $radius]
    if {$second ne $tap} {
        hang_drive $buffer $second
    }
    lappend macro_report [list [$inst getName] [$second getName] $target $error]
}
detailed_placement
estimate_parasitics -placement
puts [format "macros: register mean %.1f ps, tile insertion %.1f ps at SS" $register_mean $insertion]

# ============================================================================
# Repair
# ============================================================================
# Port budgets count from the built tree's mean register arrival, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/rast_top.func.sdc
estimate_parasitics -placement
report_slack "clock tree"

repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -max_passes 10
report_slack "setup repair"

# Hold repair stops at its buffer limit (a fifth of the cells). The shift
# links between gated and free registers take most of them, and whatever is
# left is repaired again on global-route parasitics.
if {[catch {repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin} message]} {
    puts "hold repair stopped: $message"
}
report_slack "hold repair"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack "detailed placement"

# ============================================================================
# Clock reports
# ============================================================================
proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

set groups [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
        set clocks [get_property [sta::find_pin [$inst getName]/CLK] clocks]
        if {[llength $clocks] != 1} continue
        dict lappend groups "[get_full_name [lindex $clocks 0]] registers" [$inst getName]/CLK
    } elseif {$master eq $tile_master} {
        dict lappend groups "core_clk tile pins" [$inst getName]/core_clk
    } elseif {$inst in $srams} {
        dict lappend groups "core_clk SRAM pins" [$inst getName]/rclk
    }
}

set report $build/reports/4_cts.clock.txt
set file [open $report w]
puts $file [format "%-22s %-4s %6s %9s %9s %9s %9s" group corner pins "min ps" "mean ps" "max ps" "skew ps"]
foreach corner $corners {
    set insertion [tile_insertion $corner]
    foreach group [lsort [dict keys $groups]] {
        set times {}
        foreach pin [dict get $groups $group] {
            set arrival [rise_arrivals $pin]
            if {[dict exists $arrival $corner]} {
                lappend times [dict get $arrival $corner]
            }
        }
        if {![llength $times]} continue
        lassign [summary $times] low mean high
        puts $file [format "%-22s %-4s %6d %9.1f %9.1f %9.1f %9.1f" $group $corner \
            [llength $times] $low $mean $high [expr {$high - $low}]]
        if {$group eq "core_clk tile pins"} {
            puts $file [format "%-22s %-4s %6d %9.1f %9.1f %9.1f %9.1f" "core_clk tile registers" \
                $corner [llength $times] [expr {$low + $insertion}] [expr {$mean + $insertion}] \
                [expr {$high + $insertion}] [expr {$high - $low}]]
        }
    }
    puts $file [format "%-22s %-4s %9.1f ps" "tile insertion (view)" $corner $insertion]
}
puts $file ""
puts $file "Port registers against the mean of all core_clk registers"
set port_limit_ps [expr {0.05 * [get_property [get_clocks core_clk] period]}]
puts $file [format "%-6s %9s %9s %9s %9s %9s" corner registers "mean ps" "over $cts_port_window_ps" \
    [format "over %.1f" $port_limit_ps] "worst ps"]
set port_registers [port_register_names]
set arrivals [clock_register_arrivals core_clk]
foreach corner $corners {
    lassign [port_register_offsets $arrivals $port_registers $corner $cts_port_window_ps $port_limit_ps] \
        mean count over_warn over_limit worst worst_pin
    puts $file [format "%-6s %9d %9.1f %9d %9d %9.1f  %s" $corner $count $mean $over_warn $over_limit \
        $worst $worst_pin]
}
puts $file ""
puts $file "Register balance: targets $target_text ps, $balance_chains chains of $balance_buffers buffers"
dict for {gate line} $advanced {
    puts $file "  $line"
}
puts $file ""
puts $file "Macro clock buffers: tap, target and the first choice's error at SS"
foreach entry $macro_report {
    puts $file [format "  %-48s %-36s %8.1f ps %8.1f ps" {*}$entry]
}
puts $file ""
close $file
tee -file $report -append -quiet {report_clock_latency -include_internal_latency}
tee -file $report -append -quiet {report_clock_skew -include_internal_latency}

set summary_file $build/reports/4_cts.summary.txt
set file [open $summary_file w]
puts $file [format "worst setup slack at SS    %8.1f ps" [sta::worst_slack -max -corner ss]]
puts $file [format "total negative slack       %8.1f ps" [sta::total_negative_slack -max -corner ss]]
puts $file [format "worst hold slack at FF     %8.1f ps" [sta::worst_slack -min -corner ff]]
puts $file [format "worst hold slack at SS     %8.1f ps" [sta::worst_slack -min -corner ss]]
close $file

report_checks -path_delay max -corner ss -group_path_count 10 \
    -format full_clock_expanded -fields {fanout capacitance slew} > $build/reports/4_cts.timing.txt
report_checks -path_delay min -corner ff -group_path_count 10 \
    -format full_clock_expanded -fields {fanout capacitance slew} >> $build/reports/4_cts.timing.txt

write_db $build/4_cts.odb
