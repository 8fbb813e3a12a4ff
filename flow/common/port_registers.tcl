# ----------------------------------------------------------------------------
# port_registers.tcl
# Port registers and their clock arrivals
# ----------------------------------------------------------------------------
# Sourced by an OpenROAD session that has the design, its SDC and
# parasitics loaded, with clocks propagated.

# ============================================================================
# Register clock pins
# ============================================================================
# {pin edge} for every register of the clock. Clock gates and the macros
# are no registers of the tree and are left out.
proc clock_register_pins {clock} {
    set found {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set inst [[sta::sta_to_db_pin $pin] getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            lappend found [list $pin $edge]
        }
    }
    return $found
}

# Registers with a timed path from a data input or to an output, by name
proc port_register_names {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] ni $sources} {
            lappend inputs $port
        }
    }
    set names [dict create]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
        if {[get_property $pin is_port]} continue
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
        if {[get_property $pin is_port]} continue
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
    return $names
}

# ============================================================================
# Arrivals
# ============================================================================
# {corner ps} at a register clock pin, midway between the early and the
# late arrival of its active edge
proc clock_pin_arrival {pin edge clock} {
    set vertex [lindex [$pin vertices] 0]
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set clock_edge [[sta::find_clock $clock] time $edge]
    set times [dict create]
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) } [$path tag] -> corner name source]} continue
            if {$name ne $clock || $source ne $mark} continue
            dict lappend times $corner [expr {([$path arrival] - $clock_edge) * 1e12}]
        }
        $paths finish
    }
    set found {}
    dict for {corner values} $times {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        dict set found $corner [expr {($low + $high) / 2.0}]
    }
    return $found
}

# {pin {corner ps}} for every register of the clock
proc clock_register_arrivals {clock} {
    sta::worst_slack -max
    set found {}
    foreach entry [clock_register_pins $clock] {
        lassign $entry pin edge
        dict set found [get_full_name $pin] [clock_pin_arrival $pin $edge $clock]
    }
    return $found
}

# ============================================================================
# Offsets from the mean
# ============================================================================
# Port registers against the mean arrival of all the clock's registers at
# one corner: {mean count over_warn over_limit worst worst_pin}, in ps
proc port_register_offsets {arrivals ports corner warn limit} {
    set times {}
    dict for {pin corners} $arrivals {
        if {[dict exists $corners $corner]} {
            lappend times [dict get $corners $corner]
        }
    }
    if {![llength $times]} {
        error "no register arrival at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count 0
    set over_warn 0
    set over_limit 0
    set worst 0.0
    set worst_pin ""
    dict for {pin corners} $arrivals {
        if {![dict exists $ports [regsub {/[^/]*$} $pin {}]]} continue
        if {![dict exists $corners $corner]} continue
        incr count
        set offset [expr {[dict get $corners $corner] - $mean}]
        if {abs($offset) > $warn} {
            incr over_warn
        }
        if {abs($offset) > $limit} {
            incr over_limit
        }
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin $pin
        }
    }
    return [list $mean $count $over_warn $over_limit $worst $worst_pin]
}
