# ----------------------------------------------------------------------------
# route.tcl
# Tile fill and detailed route
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl

read_db $build/5_grt.odb
source [file dirname [info script]]/../common/settings.tcl
source [file dirname [info script]]/figures.tcl
set ::clock_tree_built 1
read_sdc constraints/rast_tile.func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir $build/reports

# ============================================================================
# Fill
# ============================================================================
# Decap and filler go in before detailed routing, so the router sees every
# rail and no cell is dropped next to a finished wire. Each gap takes fill
# of its neighbours' flavour, so every flavour is offered.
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
set drc_report $build/reports/5_route.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}

check_antennas -report_file $build/reports/5_route.antenna.txt

set cells [cell_figures $block]
puts [format "5_route: %d router violations, %d cells, %.1f %% utilization" \
    $violations [dict get $cells cells] [dict get $cells utilization]]
if {$violations} {
    write_db $build/5_route.rejected.odb
    error "detailed route left $violations violations, listed in $drc_report"
}

write_db $build/5_route.odb
