# ----------------------------------------------------------------------------
# place.tcl
# Tile placement with repair at the slow corner
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl

read_db $build/2_pdn.odb
source [file dirname [info script]]/../common/settings.tcl

# A constraint whose object is not found stops the stage
with_output_to_variable sdc_messages { read_sdc constraints/rast_tile.func.sdc }
puts -nonewline $sdc_messages
if {[regexp {not found} $sdc_messages]} {
    error "the SDC names an object that the netlist does not have"
}

set block [ord::get_db_block]
set db    [ord::get_db]
file mkdir $build/reports

# ============================================================================
# Ports and ties
# ============================================================================
# Synthesis leaves one tie cell for each constant, so each load gets its own
# before placement. Every port gets a buffer beside its pin.
repair_tie_fanout -separation 1.0 [get_lib_pins $kit_tie_lo/L]
repair_tie_fanout -separation 1.0 [get_lib_pins $kit_tie_hi/H]
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ============================================================================
# Global placement
# ============================================================================
# The target density sits a little above the routed 54%, so that repair and
# clock buffers find room next to their loads while the logic stays spread
# for the register file's read-port wiring.
global_placement -timing_driven -routability_driven -density 0.60
estimate_parasitics -placement

# ============================================================================
# Scan inputs
# ============================================================================
# Until the chains are stitched, the scan inputs are tied low. The flops of
# each 6 um square share one tie cell at the square's centre, which keeps the
# tie nets short without a tie cell for every flop.
set tie_master [$db findMaster $kit_tie_lo]
set dbu        [$block getDbUnitsPerMicron]
set square     [expr {round(6.0 * $dbu)}]
set ties       [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set key [list [expr {$x / $square}] [expr {$y / $square}]]
    if {![dict exists $ties $key]} {
        set name scan_tie_[join $key _]
        set tie  [odb::dbInst_create $block $tie_master $name]
        set net  [odb::dbNet_create $block $name]
        [$tie findITerm L] connect $net
        $tie setLocation [expr {[lindex $key 0] * $square + $square / 2}] \
            [expr {[lindex $key 1] * $square + $square / 2}]
        $tie setPlacementStatus PLACED
        dict set ties $key $net
    }
    [$inst findITerm SI] connect [dict get $ties $key]
}
puts "scan tie cells: [dict size $ties]"
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Preconditions for sign-off
# ============================================================================
# Unconstrained or unclocked endpoints and unconnected supplies stop the stage
with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_messages] ne ""} {
    puts $setup_messages
    error "check_setup reports unconstrained, unclocked or looping logic"
}
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Reports
# ============================================================================
set summary $build/reports/3_place.summary.txt
set report  $build/reports/3_place.timing.txt

report_checks -path_delay max -corner ss -group_path_count 20 \
    -format full_clock_expanded -fields {fanout capacitance slew} > $report
report_checks -path_delay max -corner ss -group_path_count 200 \
    -format end >> $report

set cells     0
set cell_area 0.0
set flavours  [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
        dict incr flavours $vt
    }
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]

set file [open $summary w]
puts $file [format "worst setup slack        %8.1f ps"  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "total negative slack     %8.1f ps"  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "cells, taps aside        %8d"       $cells]
puts $file [format "cell area                %8.1f um2" $cell_area]
puts $file [format "utilization              %8.1f %%"  [expr {100.0 * $cell_area / $core_area}]]
dict for {vt count} $flavours {
    puts $file [format "%-24s %8.1f %%" "$vt cells" [expr {100.0 * $count / $cells}]]
}
close $file

write_db $build/3_place.odb
