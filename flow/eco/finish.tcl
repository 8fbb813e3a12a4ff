# ----------------------------------------------------------------------------
# finish.tcl
# Final database, netlist and parasitics of the ECO'd top
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../top/settings.tcl

read_db $build/5_eco_slew.odb
source [file dirname [info script]]/../common/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/rast_top.func.sdc

set block [ord::get_db_block]
file mkdir $build/reports

# ============================================================================
# Database, layout and netlist
# ============================================================================
# Both are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc -no_timestamp $build/6_final.sdc

# ============================================================================
# Parasitics
# ============================================================================
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner $corners {
    write_spef $build/6_final.$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $build/6_final.$corner.spef
}

# ============================================================================
# Timing
# ============================================================================
set file [open $build/reports/6_final.endpoints.txt w]
foreach {corner side} {ss max ff min} {
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        puts $file [format "%s %s %s %.2f" $corner $side [get_full_name [$path_end pin]] \
            [sta::time_sta_ui [$path_end slack]]]
    }
}
close $file

set timing $build/reports/6_final.timing.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $timing
report_checks -path_delay min -scenes ff -group_path_count 10 -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    incr cells
}

set file [open $build/reports/6_final.summary.txt w]
puts $file "Extracted parasitics, SDC constraints/rast_top.func.sdc, tile views $::env(TILE_VIEWS)"
puts $file ""
foreach corner $corners {
    puts $file [format "%-4s worst setup slack       %9.1f ps" $corner [sta::worst_slack -max -corner $corner]]
    puts $file [format "%-4s worst hold slack        %9.1f ps" $corner [sta::worst_slack -min -corner $corner]]
}
puts $file [format "slew violators                %9d" [sta::max_slew_violation_count]]
puts $file [format "worst slew slack              %9.1f ps" [sta::max_slew_check_slack]]
puts $file [format "cells, fill and taps aside    %9d" $cells]
close $file
