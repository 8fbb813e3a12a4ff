# ----------------------------------------------------------------------------
# loss_paths.tcl
# Worst path to each listed endpoint, for tracing the ECO's slack losses
# ----------------------------------------------------------------------------
# Reads one top database with its extracted parasitics and reports, for
# every endpoint of ENDPOINTS (lines "corner side pin"), the worst path
# with the clock paths expanded. loss_causes.py compares the reports of the
# start and of the ECO'd database point by point.
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../top/settings.tcl

read_db $::env(DB)
source [file dirname [info script]]/../common/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/rast_top.func.sdc
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_PREFIX).$corner.spef
}

set in  [open $::env(ENDPOINTS)]
set out [open $::env(OUT) w]
set count 0
while {[gets $in line] >= 0} {
    lassign $line corner side pin
    set objects [get_pins -quiet $pin]
    if {[llength $objects] == 0} {
        set objects [get_ports -quiet $pin]
    }
    if {[llength $objects] == 0} {
        error "loss_paths: no pin or port $pin in $::env(DB)"
    }
    puts $out "=== $corner $side $pin"
    sta::redirect_string_begin
    report_checks -to $objects -path_delay $side -scenes $corner \
        -format full_clock_expanded -fields {cap slew} -digits 2
    puts $out [sta::redirect_string_end]
    incr count
}
close $in
close $out
puts "loss_paths: $count endpoints reported from $::env(DB)"
