# ----------------------------------------------------------------------------
# compare_dump.tcl
# Database as DEF, netlist and guides for comparison
# ----------------------------------------------------------------------------
read_db $::env(DB)
write_def $::env(OUT).def
write_verilog $::env(OUT).v

set file [open $::env(OUT).guides w]
foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $file [format "%s %s %d %d %d %d" [$net getName] [[$guide getLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts $file "end of guides"
close $file
