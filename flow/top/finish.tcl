# ----------------------------------------------------------------------------
# finish.tcl
# Final database, netlist, parasitics and summary of the top
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/settings.tcl

read_db $build/5_eco2.odb
source [file dirname [info script]]/../common/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/rast_top.func.sdc

set block [ord::get_db_block]
file mkdir $build/reports

# ============================================================================
# Net names
# ============================================================================
# The clock hookups name each buffer and its output net alike, and Yosys
# reading the netlist refuses a cell that shares a wire's name.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"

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
# The kit's extraction rules hold one RC corner, so the slow and fast files
# come from the same extraction.
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner $corners {
    write_spef $build/6_final.$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $build/6_final.$corner.spef
}

# ============================================================================
# Summary
# ============================================================================
set cells 0
set slvt 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match FILLER* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

proc read_figure {file pattern} {
    set value ""
    if {[file exists $file]} {
        set channel [open $file]
        foreach line [split [read $channel] "\n"] {
            regexp $pattern $line -> value
        }
        close $channel
    }
    return $value
}
set overflow   [read_figure $build/reports/5_grt.global.txt {^Total\s.*\s(\d+)\s*$}]
set violations [read_figure $build/reports/5_route.summary.txt {^router violations\s+(\d+)}]

set file [open $build/reports/6_final.summary.txt w]
puts $file "Extracted parasitics, SDC constraints/rast_top.func.sdc, tile views $::env(TILE_VIEWS)"
puts $file ""
foreach corner $corners {
    puts $file [format "%-4s worst setup slack       %9.1f ps" $corner [sta::worst_slack -max -corner $corner]]
    puts $file [format "%-4s total negative slack    %9.1f ps" $corner [sta::total_negative_slack -max -corner $corner]]
    puts $file [format "%-4s worst hold slack        %9.1f ps" $corner [sta::worst_slack -min -corner $corner]]
}
puts $file [format "global-route overflow         %9s" $overflow]
puts $file [format "router violations             %9s" $violations]
puts $file [format "cells, fill and taps aside    %9d" $cells]
puts $file [format "cell area                     %9.1f um2" $cell_area]
puts $file [format "SLVT share                    %9.1f %%" [expr {100.0 * $slvt / $cells}]]
close $file

report_checks -path_delay max -corner ss -group_path_count 10 \
    -format full_clock_expanded -fields {fanout capacitance slew} > $build/reports/6_final.timing.txt
report_checks -path_delay min -corner ff -group_path_count 10 \
    -format full_clock_expanded -fields {fanout capacitance slew} >> $build/reports/6_final.timing.txt
