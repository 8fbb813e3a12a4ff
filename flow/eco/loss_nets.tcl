# ----------------------------------------------------------------------------
# loss_nets.tcl
# The nets at the pins where the ECO's lost delay arises
# ----------------------------------------------------------------------------
# For every pin of PINS (one a line, names as the database holds them),
# writes a Tcl list: the pin, its net, the net's terminal count, checksums
# of its wire and of its terminals, and the same for each net on an input
# of the pin's cell. loss_causes.py compares the lists of the start and of
# the ECO'd database: a net whose terminals changed gained or lost a pin,
# one whose wire alone changed was moved by the router.
source [file dirname [info script]]/wires.tcl

read_db $::env(DB)
set block [ord::get_db_block]

proc net_record {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [list [$net getName] [llength $terms] [zlib crc32 [wire_ops $net]] \
        [zlib crc32 [lsort $terms]]]
}

set in  [open $::env(PINS)]
set out [open $::env(OUT) w]
while {[gets $in pin] >= 0} {
    set slash [string last / $pin]
    if {$slash < 0} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
            error "loss_nets: no port $pin"
        }
        puts $out [list $pin [net_record [$bterm getNet]] {}]
        continue
    }
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "loss_nets: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "loss_nets: no connected pin $pin"
    }
    set inputs {}
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            lappend inputs [net_record [$other getNet]]
        }
    }
    puts $out [list $pin [net_record [$iterm getNet]] $inputs]
}
close $in
close $out
