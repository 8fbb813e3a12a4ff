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
set dbu   [$block getDbUnitsPerMicron]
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
# Scan chain
# ============================================================================
# The tile has one chain on core_clk, stitched by location from scan_in at
# the west end of the pins to scan_out at the east end.
source [file dirname [info script]]/../common/scan_chains.tcl
scan_chain_stitch core core_clk * scan_in scan_out
scan_chains_write $build/reports/scan_chains.txt
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================
# Hold waits for the clock tree, where the shift links get their buffers
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10

detailed_placement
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
