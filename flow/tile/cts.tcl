# ----------------------------------------------------------------------------
# cts.tcl
# Tile clock tree and repair at both corners
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl

read_db $build/3_place.odb

# Mirroring runs first, in a session that has only read the database. Run
# after the tree's repair at 8 threads, it flipped one more NAND2 in 3 of 9
# runs on equal input, while 18 fresh sessions on one database all agreed.
optimize_mirroring
source [file dirname [info script]]/../common/settings.tcl
source [file dirname [info script]]/figures.tcl
read_sdc constraints/rast_tile.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build/reports

# ============================================================================
# Clock tree
# ============================================================================
# The platform's clock wire estimate (51 ohm/um) is far above M5, where the
# trunk runs, so the tree is sized against M5. The tree starts at the clock
# pin in the middle of the north edge. Each clock gate drives a tree of its
# own, and the builder delays the free registers' tree at the root to match
# the gates' subtrees. The root nets get the tree's double-spacing rule.
set_wire_rc -clock -layer M5
set clock_buffer BUFx12_ASAP7_75t_L

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -repair_clock_nets -apply_ndr root_only

# Port budgets follow the tree, so the constraints are read again
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/rast_tile.func.sdc
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Repair at SS and FF
# ============================================================================
# Hold is repaired 10 ps beyond the 8 ps uncertainty, because the same
# block timed flat inside the top loses 4 to 6 ps of hold. The setup margin
# covers the step from placement estimates to routed wires.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Clock report
# ============================================================================
# Each register is traced up its clock net to the gate or the pin that
# feeds its branch. Arrivals are the late ones at SS and the early ones at FF.
proc branch_root {iterm} {
    while {1} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return core_clk
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return [$inst getName]
        }
    }
}

set branches [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set inst  [sta::sta_to_db_inst [$pin instance]]
    set root  [branch_root [$inst findITerm CLK]]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict lappend branches $root [list $late $early]
}

proc spread {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $mean $high]
}

set report $build/reports/4_cts.clock.txt
set file   [open $report w]
puts $file "Register clock arrival by branch (ps), late at SS and early at FF"
puts $file ""
puts $file [format "%-40s %6s  %7s %7s %7s  %7s %7s %7s" \
    branch sinks "SS min" mean max "FF min" mean max]
set all_late  {}
set all_early {}
foreach root [lsort [dict keys $branches]] {
    set late  {}
    set early {}
    foreach pair [dict get $branches $root] {
        lappend late  [lindex $pair 0]
        lappend early [lindex $pair 1]
    }
    lappend all_late  {*}$late
    lappend all_early {*}$early
    puts $file [format "%-40s %6d  %7.1f %7.1f %7.1f  %7.1f %7.1f %7.1f" \
        $root [llength $late] {*}[spread $late] {*}[spread $early]]
}
lassign [spread $all_late] late_low late_mean late_high
lassign [spread $all_early] early_low early_mean early_high
puts $file ""
puts $file [format "%-24s %8s %8s" "" SS FF]
puts $file [format "%-24s %8.1f %8.1f" "mean insertion (ps)" $late_mean $early_mean]
puts $file [format "%-24s %8.1f %8.1f" "latest register (ps)" $late_high $early_high]
puts $file [format "%-24s %8.1f %8.1f" "arrival spread (ps)" \
    [expr {$late_high - $late_low}] [expr {$early_high - $early_low}]]
puts $file ""
close $file

foreach corner $corners {
    report_clock_latency -scenes $corner >> $report
    report_clock_skew -setup -scenes $corner >> $report
    report_clock_skew -hold -scenes $corner >> $report
}

# ============================================================================
# Timing report
# ============================================================================
set timing $build/reports/4_cts.timing.txt
report_checks -path_delay max -scenes ss -group_path_count 10 \
    -format full_clock_expanded -fields {fanout capacitance slew} > $timing
report_checks -path_delay min -scenes ff -group_path_count 10 \
    -format full_clock_expanded -fields {fanout capacitance slew} >> $timing

set buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr buffers
    }
}
set cells [cell_figures $block]
puts [format "4_cts: setup %.1f/%.1f ps, TNS %.1f ps, hold %.1f/%.1f ps (SS/FF), insertion %.1f/%.1f ps, spread %.1f/%.1f ps, %d clock buffers, %d cells, %.1f %% utilization" \
    [corner_slack ss max] [corner_slack ff max] [corner_tns ss] \
    [corner_slack ss min] [corner_slack ff min] $late_mean $early_mean \
    [expr {$late_high - $late_low}] [expr {$early_high - $early_low}] $buffers \
    [dict get $cells cells] [dict get $cells utilization]]

write_db $build/4_cts.odb
