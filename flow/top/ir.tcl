# ----------------------------------------------------------------------------
# ir.tcl
# Static drop of the placed top from its bump feed
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/settings.tcl

read_db $build/3_place.odb
source [file dirname [info script]]/../common/settings.tcl
read_sdc constraints/rast_top.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build/reports $build/ir

# The platform gives M8 and M9 no resistance, which stops the analysis
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10

# ============================================================================
# Feed points
# ============================================================================
# The committed sign-off list is read back, and every point must lie on an
# M9 strap of its own net, or the list no longer matches this grid.
set points [dict create VDD {} VSS {}]
set net ""
set file [open flow/top/power_sources.toml]
while {[gets $file line] >= 0} {
    if {[regexp {^sources\.(\w+) = \[} $line - net]} continue
    if {[regexp {^\[} $line] || [regexp {^\]} $line]} {
        set net ""
    } elseif {$net ne "" && [regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line - x y]} {
        dict lappend points $net [list $x $y]
    }
}
close $file

foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set vsrc [open $build/ir/$net.vsrc w]
    set stale 0
    foreach point [dict get $points $net] {
        lassign $point x y
        set x_dbu [expr {round($x * $dbu)}]
        set y_dbu [expr {round($y * $dbu)}]
        set found 0
        foreach strap $straps {
            lassign $strap x_lo y_lo x_hi y_hi
            if {$x_dbu >= $x_lo && $x_dbu <= $x_hi && $y_dbu >= $y_lo && $y_dbu <= $y_hi} {
                set found 1
                break
            }
        }
        if {!$found} {
            incr stale
        }
        puts $vsrc "$x,$y,1.0,[expr {$net eq "VDD" ? $supply_v : 0.0}]"
    }
    close $vsrc
    puts "$net: [llength [dict get $points $net]] feed points, $stale off the M9 straps"
    if {$stale > 0 || [llength [dict get $points $net]] == 0} {
        error "flow/top/power_sources.toml does not match the grid: run make sources-top"
    }
}

# ============================================================================
# Power
# ============================================================================
# The cells draw what the constraints' clocks give them at the default
# activity. SRAMs and tiles draw their budgets: the kit's SRAM Liberty is
# read a thousand times too high here, so their own pins get no activity.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {[dict exists $sram_power_mw $master]} {
        set_power_activity -pins [get_pins -of_objects [get_cells $name]] -density 0 -duty 0.5
        set_pdnsim_inst_power -inst $name -power [expr {[dict get $sram_power_mw $master] / 1000.0}]
    } elseif {$master eq $tile_master} {
        set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
        set_pdnsim_inst_power -inst $name -power [expr {$tile_power_density * $area * 1e-6}]
    }
}

# ============================================================================
# Drop
# ============================================================================
set report [open $build/reports/3_place.ir.txt w]
set worst_pct 0.0
foreach net {VDD VSS} {
    set nominal [expr {$net eq "VDD" ? $supply_v : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $nominal
    analyze_power_grid -net $net -vsrc $build/ir/$net.vsrc \
        -voltage_file $build/ir/$net.voltage.csv

    # Worst instance terminal from the voltage file
    set file [open $build/ir/$net.voltage.csv]
    gets $file
    set drop 0.0
    set where ""
    while {[gets $file line] >= 0} {
        lassign [split $line ,] instance - - x y voltage
        set delta [expr {abs($voltage - $nominal)}]
        if {$delta > $drop} {
            set drop $delta
            set where "$instance at ($x, $y)"
        }
    }
    close $file
    set pct [expr {100.0 * $drop / $supply_v}]
    set worst_pct [expr {max($worst_pct, $pct)}]
    puts $report [format "%-4s worst drop %6.2f mV  %5.2f %%  %s" $net [expr {1000 * $drop}] $pct $where]
}
puts $report [format "limit at the top                %5.2f %%" $ir_limit_pct]
close $report

if {$worst_pct > $ir_limit_pct} {
    error [format "static drop %.2f%% exceeds %.2f%%" $worst_pct $ir_limit_pct]
}
