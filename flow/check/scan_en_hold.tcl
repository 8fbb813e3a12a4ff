# ----------------------------------------------------------------------------
# scan_en_hold.tcl
# Hold and setup of scan_en into the fabric domain, on the routed top
# ----------------------------------------------------------------------------
# scan_en is timed against core_clk and reaches the SE pins of the fabric
# chain and the test enables of the fabric clock gates. In func mode its
# multicycle gives those paths 4 fabric_clk periods of setup and keeps hold
# at the launch edge. This check lists the SE pins of every fabric_clk
# register and clock gate, and fails unless each one has a setup path and a
# hold path from scan_en, both met, and unless every path from scan_en to
# fabric_clk ends on one of them. In shift mode scan_en is a constant, so the
# check runs in func mode only.
set ::flat_label SCAN_EN_HOLD
source [file dirname [info script]]/flat_design.tcl

if {$mode ne "func"} {
    puts "SCAN_EN_HOLD FAIL mode $mode: scan_en is timed in func mode only"
    exit 1
}

# ============================================================================
# Endpoints that scan_en must reach
# ============================================================================
set scan_en [get_ports scan_en]
set fabric  [get_clocks fabric_clk]
if {$scan_en eq "" || $fabric eq ""} {
    puts "SCAN_EN_HOLD FAIL scan_en or fabric_clk missing"
    exit 1
}

proc clocked_by {pin clock} {
    foreach found [get_property $pin clocks] {
        if {[get_full_name $found] eq $clock} {
            return 1
        }
    }
    return 0
}

set expected {}
foreach cell [all_registers -clock fabric_clk -cells] {
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if {$pin ne ""} {
        dict set expected [get_full_name $pin] register
    }
}
set registers [dict size $expected]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    set pin       [get_pins -quiet [get_full_name $cell]/SE]
    if {$clock_pin ne "" && $pin ne "" && [clocked_by $clock_pin fabric_clk]} {
        dict set expected [get_full_name $pin] "clock gate"
    }
}
set gates [expr {[dict size $expected] - $registers}]
puts "fabric SE pins: $registers registers, $gates clock gates"
if {[dict size $expected] == 0} {
    lappend failures "no SE pin of a fabric_clk register or clock gate"
}

# ============================================================================
# Paths
# ============================================================================
# {endpoint {slack text}}, the worst path to each endpoint
proc paths_to_endpoints {delay} {
    set found {}
    foreach path [find_timing_paths -path_delay $delay -from [get_ports scan_en] -to [get_clocks fabric_clk] \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set endpoint [get_full_name [$path pin]]
        set slack    [sta::time_sta_ui [$path slack]]
        if {![dict exists $found $endpoint] || $slack < [dict get $found $endpoint]} {
            dict set found $endpoint $slack
        }
    }
    return $found
}

set summary [list [format "%-6s %9s %9s %9s %12s" check expected timed missing "WNS (ps)"]]
set details {}
foreach {check delay} {setup max hold min} {
    set found   [paths_to_endpoints $delay]
    set missing {}
    set worst   ""
    dict for {pin kind} $expected {
        if {![dict exists $found $pin]} {
            lappend missing $pin
        }
    }
    foreach {pin slack} $found {
        if {![dict exists $expected $pin]} {
            lappend failures "$check path from scan_en to $pin, which is no fabric SE pin"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0.0} {
            lappend failures [format "%s VIOLATED at %s: %.1f ps" $check $pin $slack]
        }
    }
    if {[dict size $found] == 0} {
        lappend failures "no $check path from scan_en to fabric_clk"
    }
    if {[llength $missing] > 0} {
        lappend failures "[llength $missing] fabric SE pins without a $check path from scan_en, first [lindex $missing 0]"
    }
    lappend summary [format "%-6s %9d %9d %9d %12s" $check [dict size $expected] [dict size $found] \
                         [llength $missing] [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
    if {[dict size $found] > 0} {
        set text [capture {
            report_checks -path_delay $delay -from [get_ports scan_en] -to [get_clocks fabric_clk] \
                -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
                -fields {fanout slew capacitance} -digits 1
        }]
        if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
            lappend failures "no $check path printed"
        }
        lappend details "\n# $check, scan_en to fabric_clk, three worst endpoints\n$text"
    }
}

set file [open $::env(REPORT) w]
puts $file "corner $corner, mode $mode, parasitics $parasitics"
puts $file "top  $::env(TOP_NETLIST)"
puts $file "tile $::env(TILE_NETLIST), [llength $tiles] copies"
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    puts $file "constraints $sdc and $::env(EXTRA_SDC)"
}
puts $file "fabric SE pins: $registers registers, $gates clock gates\n"
puts $file [join $summary \n]
puts $file [join $details \n]
close $file

# ============================================================================
# Verdict
# ============================================================================
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "SCAN_EN_HOLD $verdict corner $corner, mode $mode, parasitics $parasitics"
foreach line $summary {
    puts "  $line"
}
foreach failure [lrange $failures 0 19] {
    puts "  $failure"
}
if {[llength $failures] > 20} {
    puts "  and [expr {[llength $failures] - 20}] more"
}
exit [expr {[llength $failures] ? 1 : 0}]
