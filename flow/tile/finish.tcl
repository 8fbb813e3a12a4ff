# ----------------------------------------------------------------------------
# finish.tcl
# Final tile database, netlist, parasitics and summary
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl

read_db $build/5_route.odb
source [file dirname [info script]]/../common/settings.tcl
source [file dirname [info script]]/figures.tcl
set ::clock_tree_built 1
read_sdc constraints/rast_tile.func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir $build/reports

# ============================================================================
# Database and hand-off files
# ============================================================================
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v
write_sdc     $build/6_final.sdc

# ============================================================================
# Parasitics
# ============================================================================
# The kit has one set of extraction rules, so every corner is given the
# same extracted parasitics and the corners differ in their cells alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $build/6_final.$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $build/6_final.$corner.spef
}

# ============================================================================
# Reports
# ============================================================================
set timing $build/reports/6_final.timing.txt
report_checks -path_delay max -scenes ss -group_path_count 20 \
    -format full_clock_expanded -fields {fanout capacitance slew} > $timing
report_checks -path_delay min -scenes ff -group_path_count 20 \
    -format full_clock_expanded -fields {fanout capacitance slew} >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
foreach corner $corners {
    report_clock_latency -scenes $corner >> $timing
}

# Overflow and violations as the routing stages left them
proc report_figure {file_name pattern} {
    set file [open $file_name]
    set text [read $file]
    close $file
    if {![regexp -line $pattern $text -> value]} {
        error "no figure matching '$pattern' in $file_name"
    }
    return $value
}
set overflow [report_figure $build/reports/5_grt.summary.txt {^overflow\s+(\d+)}]
set drc_report $build/reports/5_route.drc.rpt
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}

set cells   [cell_figures $block]
set summary $build/reports/6_final.summary.txt
set file    [open $summary w]
puts $file "Routed tile with extracted parasitics"
puts $file ""
puts $file [format "%-28s %10s %10s" "" SS FF]
puts $file [format "%-28s %10.1f %10.1f" "worst setup slack (ps)" \
    [corner_slack ss max] [corner_slack ff max]]
puts $file [format "%-28s %10.1f %10.1f" "total negative slack (ps)" \
    [corner_tns ss] [corner_tns ff]]
puts $file [format "%-28s %10.1f %10.1f" "worst hold slack (ps)" \
    [corner_slack ss min] [corner_slack ff min]]
puts $file ""
puts $file [format "%-28s %10d"        "cells, fill and taps aside" [dict get $cells cells]]
puts $file [format "%-28s %10.1f um2"  "cell area" [dict get $cells area]]
puts $file [format "%-28s %10.1f %%"   "utilization" [dict get $cells utilization]]
puts $file [format "%-28s %10.1f %%"   "SLVT cells" [dict get $cells slvt]]
puts $file [format "%-28s %10.1f %%"   "LVT cells" [dict get $cells lvt]]
puts $file [format "%-28s %10.1f %%"   "RVT cells" [dict get $cells rvt]]
puts $file [format "%-28s %10d"        "global route overflow" $overflow]
puts $file [format "%-28s %10d"        "router violations" $violations]
close $file

puts [format "6_final: setup %.1f/%.1f ps, hold %.1f/%.1f ps (SS/FF), %d cells, %.1f %% utilization, SLVT %.1f %%, overflow %d, %d violations" \
    [corner_slack ss max] [corner_slack ff max] \
    [corner_slack ss min] [corner_slack ff min] \
    [dict get $cells cells] [dict get $cells utilization] [dict get $cells slvt] \
    $overflow $violations]
