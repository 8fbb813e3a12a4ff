# ----------------------------------------------------------------------------
# units.tcl
# Top synthesized with its module hierarchy kept, for cell counts by unit
# ----------------------------------------------------------------------------
# The flow's synthesis flattens the top, so its netlist has no unit
# boundaries. This runs the same script with the hierarchy kept (read_slang
# --keep-hierarchy, synth without -flatten), and flow/synth/units.py counts
# the cells of each unit in the netlist it writes. No logic is shared
# across module boundaries here, so the total is higher than the flat one.
proc read_slang {args} {
    yosys read_slang --keep-hierarchy {*}$args
}
proc synth {args} {
    yosys synth {*}[lsearch -all -inline -not -exact $args -flatten]
}

# The script's last step holds the flat netlist to 32% SLVT, after the
# netlist is written; this counting netlist is not judged by it.
if {[catch {source [file dirname [info script]]/synth.tcl} message]} {
    if {![string match "SLVT is *" $message]} {
        error $message
    }
    puts "units: $message (the limit of the flat netlist, not judged here)"
}
