# ----------------------------------------------------------------------------
# route.tcl
# Top detailed routing
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/settings.tcl

read_db $build/5_grt.odb
source [file dirname [info script]]/../common/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/rast_top.func.sdc

set block [ord::get_db_block]
file mkdir $build/reports

# ============================================================================
# Fill and detailed route
# ============================================================================
# Each gap takes fill of its neighbours' flavour, so every flavour is offered
set fill_cells {}
foreach vt $kit_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

set drc_report $build/reports/5_route.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1

# The kit's technology LEF states no antenna rule and the kit has no diode
# cell, so antennas are checked but never repaired.
check_antennas -report_file $build/reports/5_route.antenna.txt

set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
set file [open $build/reports/5_route.summary.txt w]
puts $file [format "router violations          %8d" $violations]
close $file
puts "router violations: $violations"

if {$violations > 0} {
    write_db $build/5_route.rejected.odb
    error "detailed route left $violations violations, listed in $drc_report"
}
write_db $build/5_route.odb
