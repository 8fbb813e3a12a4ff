# ----------------------------------------------------------------------------
# flat_design.tcl
# The routed top with every tile copy, read flat for one corner and mode
# ----------------------------------------------------------------------------
# Sourced by the flat timing checks. Reads CORNER, MODE, TOP_NETLIST,
# TILE_NETLIST, TOP_SPEF, TILE_SPEF, PARASITICS (spef or none) and, if set,
# EXTRA_SDC, a file read after the mode's constraints. Sets corner, mode,
# parasitics, tiles and failures, and defines capture. The caller sets
# ::flat_label, the word that starts its verdict lines.
source [file dirname [info script]]/../common/kit.tcl

set corner     $::env(CORNER)
set mode       $::env(MODE)

# PARASITICS=none times placed netlists, which have no SPEF yet
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set report     $::env(REPORT)
set failures   {}

# Output of a command as a string. Unlike with_output_to_variable, the
# command runs in the caller's scope and its errors are not swallowed.
proc capture {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} result]
    set output [sta::redirect_string_end]
    if {$status} {
        error $result
    }
    return $output
}

proc require {path} {
    if {![file readable $path]} {
        puts "$::flat_label FAIL missing input $path"
        exit 1
    }
}

# ============================================================================
# Inputs
# ============================================================================
set corner_libs [dict get {ss SS ff FF} $corner]
set sdc         constraints/rast_top.$mode.sdc
set inputs      [list $::env(TOP_NETLIST) $::env(TILE_NETLIST) $sdc {*}[kit_libs $corner_libs] {*}$kit_macro_libs]
if {$parasitics eq "spef"} {
    lappend inputs $::env(TOP_SPEF) $::env(TILE_SPEF)
}
foreach path $inputs {
    require $path
}

# ============================================================================
# Libraries and netlists
# ============================================================================
# The tile is linked from its own netlist, so its Liberty view is never read.
foreach lib [kit_libs $corner_libs] {
    read_liberty $lib
}
foreach lib $kit_macro_libs {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rast_top

set tiles [get_cells -filter "ref_name == rast_tile"]
if {[llength $tiles] != 8} {
    puts "$::flat_label FAIL [llength $tiles] instances of rast_tile, 8 expected"
    exit 1
}

# ============================================================================
# Parasitics
# ============================================================================
if {$parasitics eq "spef"} {
    read_spef $::env(TOP_SPEF)
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
    set annotation [capture {report_parasitic_annotation -report_unannotated}]

    # Drivers without parasitics count only where their net reaches a load,
    # so that unused ports and open outputs do not fail the run
    set unannotated {}
    set partial     0
    set kind        ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
            if {$kind ne "unannotated"} {
                set partial $count
            }
            continue
        }
        if {$kind eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
            set pin [get_pins -quiet $driver]
            if {$pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
            } else {
                set net [get_nets -quiet $driver]
            }
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                lappend unannotated $driver
            }
        }
    }
    puts "parasitics: [llength $unannotated] loaded drivers unannotated, $partial partially annotated"
    if {$kind eq ""} {
        lappend failures "parasitic annotation report unreadable"
    }
    if {[llength $unannotated] > 0} {
        lappend failures "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]"
    }
    if {$partial > 0} {
        lappend failures "$partial drivers with partial parasitics"
    }

    # Timing without the parasitics would judge nothing
    if {[llength $failures] > 0} {
        puts "$::flat_label FAIL corner $corner, mode $mode, parasitics $parasitics"
        foreach failure $failures {
            puts "  $failure"
        }
        exit 1
    }
}

# ============================================================================
# Constraints
# ============================================================================
# Placed netlists have no clock tree, so their clocks stay ideal. For routed
# ones the SDC is told that the tree is built, because it takes the port
# budgets against the registers' mean clock arrival.
if {$parasitics eq "spef"} {
    set ::clock_tree_built 1
}
set sdc_files [list $sdc]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    require $::env(EXTRA_SDC)
    lappend sdc_files $::env(EXTRA_SDC)
}
foreach file $sdc_files {
    set sdc_messages [capture {read_sdc $file}]
    puts -nonewline $sdc_messages
    if {[regexp {not found} $sdc_messages]} {
        lappend failures "$file names objects that the flat netlist does not have"
    }
}
if {$parasitics eq "spef"} {
    set_propagated_clock [all_clocks]
}
