# ----------------------------------------------------------------------------
# slew.tcl
# Threshold swaps for slew on the routed ECO
# ----------------------------------------------------------------------------
# The routed ECO is extracted in a session of its own, because extraction
# rewrites the wires that it reads. The driver of each pin over its slew
# limit is then swapped to the SLVT cell of the same size, which keeps the
# footprint, the pins and every wire.
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../top/settings.tcl

set spef $build/5_eco.spef
file delete $spef
set ::env(ECO_EXTRACT) [list $build/5_eco.odb $spef]
exec [info nameofexecutable] -no_init -no_splash -exit \
    [file dirname [info script]]/../common/eco.tcl >@ stdout 2>@ stderr
unset ::env(ECO_EXTRACT)

read_db $build/5_eco.odb
source [file dirname [info script]]/../common/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/rast_top.func.sdc
foreach corner $corners {
    read_spef -corner $corner $spef
}
set block [ord::get_db_block]
file mkdir $build/reports

# ============================================================================
# Swaps
# ============================================================================
proc slew_violators {report} {
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set text [read $file]
    close $file
    set pins {}
    foreach {- name} [regexp -all -inline -line {^[ \t]*(\S+)[ \t]+\S+[ \t].*\(VIOLATED\)[ \t]*$} $text] {
        lappend pins $name
    }
    return $pins
}

set before [slew_violators $build/reports/5_eco_slew.before.txt]
set swapped {}
foreach name $before {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "no pin $name in the database"
    }
    set driver [get_pins -quiet -of_objects [sta::Pin_net $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || ![sta::Pin_is_leaf $driver]} {
        error "the net of $name has no single cell driver"
    }
    set inst [sta::Pin_instance $driver]
    set master [get_name [get_lib_cells -of_objects $inst]]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
        error "the driver [get_full_name $inst] of $name is $master, with no faster flavour"
    }
    replace_cell [get_full_name $inst] $faster
    lappend swapped "[get_full_name $inst] $master $faster"
}

set after [slew_violators $build/reports/5_eco_slew.after.txt]
set file [open $build/reports/5_eco_slew.summary.txt w]
puts $file "Slew swaps on $build/5_eco.odb, parasitics of 5_eco.spef"
puts $file ""
puts $file [format "%-32s %6d" "pins over the slew limit, before" [llength $before]]
puts $file [format "%-32s %6d" "drivers swapped to SLVT" [llength $swapped]]
puts $file [format "%-32s %6d" "pins over the slew limit, after" [llength $after]]
foreach line $swapped {
    puts $file "  $line"
}
close $file
if {[llength $after]} {
    error "[llength $after] pins stay over the slew limit: [lrange $after 0 4]"
}
write_db $build/5_eco_slew.odb
puts "5_eco_slew: [llength $before] pins over the slew limit, [llength $swapped] drivers swapped"
