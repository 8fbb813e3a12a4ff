# ----------------------------------------------------------------------------
# place.tcl
# Top placement with repair at the slow corner
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/settings.tcl

read_db $build/2_pdn.odb
source [file dirname [info script]]/../common/settings.tcl
read_sdc constraints/rast_top.func.sdc

# Placement and timing repair see the functional mode with scan_en held low,
# as sign-off's func mode does. Left free, scan_en arrives 625 ps into the
# core period from the fabric side and would steer both at the scan-enable
# tree, whose real timing is the shift mode's 10 ns.
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
set db    [ord::get_db]
file mkdir $build/reports

proc report_slack {label} {
    puts [format "%-28s WNS %8.1f ps  TNS %10.1f ps" $label \
        [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss]]
}

# ============================================================================
# Ports and ties
# ============================================================================
repair_tie_fanout -separation 1.0 [get_lib_pins $kit_tie_lo/L]
repair_tie_fanout -separation 1.0 [get_lib_pins $kit_tie_hi/H]
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ============================================================================
# Global placement
# ============================================================================
# Spine between the tile rows, channels beside the tiles
set dbu      [$block getDbUnitsPerMicron]
set spine_lo 0
set spine_hi [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_hi [expr {min($spine_hi, [$box yMin])}]
    } else {
        set spine_lo [expr {max($spine_lo, [$box yMax])}]
    }
}

# The channels are left to repeaters, so their rows are withheld from global
# placement and put back for repair. Blockages would serve as well, but the
# placer counts them against every region and then diverges.
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $spine_lo && [$box yMax] <= $spine_hi} continue
    lappend channel_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] \
        [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
}

# The spine is sized by its SRAMs, so the logic would spread thin over it at
# the default density. The target keeps each unit's cells together near
# their macros and tile pins.
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_slack "global placement"

foreach row $channel_rows {
    odb::dbRow_create $block {*}$row
}

# The floorplan's regions only steer global placement. Repair buffers join no
# group, and legalization would keep every other cell out of a region, so the
# regions go once their members are placed.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ============================================================================
# Scan inputs
# ============================================================================
set scan_tie_master [$db findMaster $kit_tie_lo]
set scan_tie [odb::dbInst_create $block $scan_tie_master scan_tie]
set scan_net [odb::dbNet_create $block scan_tie]
[$scan_tie findITerm L] connect $scan_net
set scan_inputs 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] connect $scan_net
        incr scan_inputs
    }
}
repair_tie_fanout -separation 0.5 [get_lib_pins $kit_tie_lo/L]
puts "scan inputs tied: $scan_inputs"
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================
# Electrical repair sees scan_en free, so that its tree gets buffered
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
report_slack "repair_design"

repair_timing -setup -repair_tns 100 -max_passes 10
report_slack "repair_timing"

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_slack "detailed placement"

# ============================================================================
# Reports
# ============================================================================
set summary $build/reports/3_place.summary.txt
set report  $build/reports/3_place.timing.txt

report_checks -path_delay max -corner ss -group_path_count 20 \
    -format full_clock_expanded -fields {fanout capacitance slew} > $report
report_checks -path_delay max -corner ss -group_path_count 200 \
    -format end >> $report

set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spine_macro_area 0.0
set channel_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] ne $tile_master} {
            set spine_macro_area [expr {$spine_macro_area + $area}]
        }
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set y [lindex [$inst getLocation] 1]
    if {$y < $spine_lo || $y >= $spine_hi} {
        incr channel_cells
    }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set spine_area [expr {double([$core dx]) * ($spine_hi - $spine_lo) / $dbu / $dbu}]

set functional_wns [sta::worst_slack -max -corner ss]
set functional_tns [sta::total_negative_slack -max -corner ss]
unset_case_analysis [get_ports scan_en]
set free_wns [sta::worst_slack -max -corner ss]
set free_tns [sta::total_negative_slack -max -corner ss]

set file [open $summary w]
puts $file [format "worst setup slack at SS    %8.1f ps"  $functional_wns]
puts $file [format "total negative slack       %8.1f ps"  $functional_tns]
puts $file [format "the same, scan_en free     %8.1f ps  %.1f ps" $free_wns $free_tns]
puts $file [format "cells, taps aside          %8d"       $cells]
puts $file [format "cells in the channels      %8d"       $channel_cells]
puts $file [format "cell area                  %8.1f um2" $cell_area]
puts $file [format "utilization of the core    %8.1f %%"  \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $file [format "utilization of the spine   %8.1f %%"  \
    [expr {100.0 * ($cell_area + $tap_area) / ($spine_area - $spine_macro_area)}]]
close $file

write_db $build/3_place.odb
