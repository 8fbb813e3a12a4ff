# ----------------------------------------------------------------------------
# grt.tcl
# Tile global route, repair and antennas
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl

read_db $build/4_cts.odb

# Mirroring runs first, in a session that has only read the database. Run
# after the tree's repair at 8 threads, it flipped one more NAND2 in 3 of 9
# runs on equal input, while 18 fresh sessions on one database all agreed.
optimize_mirroring
source [file dirname [info script]]/../common/settings.tcl
source [file dirname [info script]]/figures.tcl
set ::clock_tree_built 1
read_sdc constraints/rast_tile.func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir $build/reports

# ============================================================================
# Global route
# ============================================================================
# M2 carries the followpin rails and most pin access, so it gives up more of
# its capacity than the layers above. The M6 band is an obstruction of the
# floorplan and stays empty. Any overflow stops the stage.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3-M6 0.25
set congestion $build/reports/5_grt.congestion.rpt

pin_access
global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose

# ============================================================================
# Repair on routed wires
# ============================================================================
# Slew and load are repaired with margin, because the scan enable's
# high-fanout leaf nets met the SE pins' 320 ps limit here and reached
# 366 ps once extracted.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 20

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# Extracted wires read about 12 ps slower than the global-route estimate
# (t09), so setup is repaired with 15 ps in hand. Hold is repaired with
# 15 ps: with 10 ps the routed tile kept 3.6 ps at FF in the flow's own
# timing, and the sign-off's input-port hold check read -0.35 ps on
# cfg_mode[1] into the mode register (m01).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 30

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# ============================================================================
# Antennas
# ============================================================================
repair_antennas -iterations 5
check_placement -verbose
set antenna_report $build/reports/5_grt.antenna.txt
check_antennas -report_file $antenna_report
estimate_parasitics -global_routing

# ============================================================================
# Reports
# ============================================================================
set timing $build/reports/5_grt.timing.txt
report_checks -path_delay max -scenes ss -group_path_count 10 \
    -format full_clock_expanded -fields {fanout capacitance slew} > $timing
report_checks -path_delay min -scenes ff -group_path_count 10 \
    -format full_clock_expanded -fields {fanout capacitance slew} >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# Global routing stops on overflow, so a finished route has none
set cells [cell_figures $block]
set setup [corner_slack ss max]
set file  [open $build/reports/5_grt.summary.txt w]
puts $file [format "%-28s %8.1f ps" "setup slack SS" $setup]
puts $file [format "%-28s %8.1f ps" "setup slack FF" [corner_slack ff max]]
puts $file [format "%-28s %8.1f ps" "total negative slack SS" [corner_tns ss]]
puts $file [format "%-28s %8.1f ps" "hold slack SS" [corner_slack ss min]]
puts $file [format "%-28s %8.1f ps" "hold slack FF" [corner_slack ff min]]
puts $file [format "%-28s %8d" "overflow" 0]
puts $file [format "%-28s %8d" "cells" [dict get $cells cells]]
puts $file [format "%-28s %8.1f um2" "cell area" [dict get $cells area]]
puts $file [format "%-28s %8.1f %%" "utilization" [dict get $cells utilization]]
puts $file [format "%-28s %8.1f %%" "SLVT cells" [dict get $cells slvt]]
close $file
puts [format "5_grt: setup %.1f ps SS, hold %.1f ps FF, overflow 0, %d cells, %.1f %% utilization" \
    $setup [corner_slack ff min] [dict get $cells cells] [dict get $cells utilization]]

# Detailed routing on a tile this far from closure would only be redone
if {$setup < -50.0} {
    write_db $build/5_grt.rejected.odb
    error "setup slack $setup ps at global route, too far off to route"
}

write_db $build/5_grt.odb
