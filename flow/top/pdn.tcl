# ----------------------------------------------------------------------------
# pdn.tcl
# Top power grid from bump mesh to rails
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/settings.tcl

read_db $build/2_floorplan.odb
source [file dirname [info script]]/../common/settings.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strap offsets from the bump lattice
# ============================================================================
# VDD pads sit a quarter pitch below and left of the die centre and VSS pads
# a quarter pitch above and right. With straps at a fifth of the bump pitch,
# VDD half a strap pitch from its pads' centres, every 16 um pad covers two
# straps of its own net.
set die_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set die_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set core  [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

proc strap_offset {centre origin pitch width} {
    global bump_pitch_um
    set vdd [expr {$centre - $bump_pitch_um / 4.0 + $pitch / 2.0}]
    set offset [expr {fmod($vdd - $width / 2.0 - $origin, $pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $pitch}]
    }
    return [format %.3f $offset]
}

set m7_offset [strap_offset $die_x $core_x $m7_pitch_um $m7_width_um]
set m8_offset [strap_offset $die_y $core_y $m8_pitch_um $m8_width_um]
set m9_offset [strap_offset $die_x $core_x $m9_pitch_um $m9_width_um]

# ============================================================================
# Core grid
# ============================================================================
# IR budget at the top: 2.5% of 0.7 V, 17.5 mV a rail. Each pad feeds a
# 40 um square, about 4.3 mA at the die's average of 2.7 A/mm2, with the
# tiles at 1.6 W/mm2 and the SRAMs at their 44 mW. M9 at 1.6 um every 8 um
# and M8 at 0.6 um every 4 um keep the mesh to about 1 mV between pads, and
# the rest of the budget is left to the stacks down to the spine's rails, the
# SRAMs and the tiles.
#
# Each stack from M5 lands on M6 with a pad as tall as the M8 strap, and the
# deck allows M6 no taller than 640 nm. Under 1.6 um straps every pad broke
# that rule (4,013 of 4,143, o03), and limiting those stacks to six rows of
# cuts raised the drop at placement from 1.60% to 2.96%. Straps of 0.6 um
# at twice the density keep 14 cuts a net every 8 um, read 2.26% there, and
# their pads take 27% of the spine's M6 tracks, against 40% before.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width_um -followpins

# The spine's M5 straps carry its cells' current from the rails to M8. The
# setup and dispatch logic between the buffer slices reaches 0.04 mA/um2 at
# the default activity, which on straps 0.12 um wide every 4.32 um left
# 19 mV. At half that pitch, as in the kit's stock grid, the straps take
# about a sixth of the M5 tracks that the tiles' pins come in on. Their
# stacks to M8 pass V6 and take its cut pitch.
add_pdn_stripe -grid top -layer M5 -width $m5_width_um -pitch $m5_pitch_um \
    -offset [expr {$m5_pitch_um / 4}] -spacing [expr {$m5_pitch_um / 2 - $m5_width_um}]

add_pdn_stripe -grid top -layer M8 -width $m8_width_um -pitch $m8_pitch_um \
    -offset $m8_offset -spacing [expr {$m8_pitch_um / 2 - $m8_width_um}]
add_pdn_stripe -grid top -layer M9 -width $m9_width_um -pitch $m9_pitch_um \
    -offset $m9_offset -spacing [expr {$m9_pitch_um / 2 - $m9_width_um}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ============================================================================
# Tile feed
# ============================================================================
# M7 straps over each tile join its M6 supply pins to the M8 mesh. A tile
# draws about 20 mA. About 15 straps a net cross it, each joined to every M6
# supply strap below the band by six V6 cuts, so the joints add about 0.3 mV.
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE

add_pdn_stripe -grid tile -layer M7 -width $m7_width_um -pitch $m7_pitch_um \
    -offset $m7_offset -spacing [expr {$m7_pitch_um / 2 - $m7_width_um}]

add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid tile -layers {M7 M8}

# ============================================================================
# SRAM feed
# ============================================================================
# Dense M5 straps cross every M4 supply stripe of a macro and stack up to the
# mesh. A 128x64 draws 5.7 mA, spread over about 16 stacks a net of some
# 1.4 ohm each, so the stacks add about 0.5 mV.
define_pdn_grid -name sram -macro -cells [list $queue_master $buffer_master] \
    -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width_um -pitch $sram_m5_pitch_um \
    -offset [expr {$sram_m5_pitch_um / 4}] -spacing [expr {$sram_m5_pitch_um / 2 - $sram_m5_width_um}]

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $m6_m7_cut_pitch

pdngen

# ============================================================================
# Stacks at the tile edges
# ============================================================================
# An M8 strap that ends on a tile's north edge takes both the tile grid's
# M7 via arrays and the spine straps' stacks, whose V7 cuts then overlap and
# break the V7 width and spacing rules (o03). The spine stack's V7 array is
# removed where it meets a wider one, and its M7 landing, which lies inside
# the tile's M7 strap, joins M8 through that strap's array.
set overlapping 0
set bucket_width [expr {2 * $dbu}]
foreach net_name {VDD VSS} {
    set arrays {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            set via_name [expr {$via eq "NULL" ? [[$sbox getTechVia] getName] : [$via getName]}]
            if {[string match via7_8_* $via_name]} {
                lappend arrays [list $sbox [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }

    # Arrays by 2 um columns, so that each is held only to its neighbours
    set columns [dict create]
    foreach array $arrays {
        lassign $array - x0 - x1
        for {set column [expr {$x0 / $bucket_width}]} {$column <= $x1 / $bucket_width} {incr column} {
            dict lappend columns $column $array
        }
    }

    set doomed {}
    foreach array $arrays {
        lassign $array sbox x0 y0 x1 y1
        set neighbours {}
        for {set column [expr {$x0 / $bucket_width}]} {$column <= $x1 / $bucket_width} {incr column} {
            lappend neighbours {*}[dict get $columns $column]
        }
        foreach other $neighbours {
            lassign $other - other_x0 other_y0 other_x1 other_y1
            if {$other_x1 - $other_x0 > $x1 - $x0 && $x0 < $other_x1 && $x1 > $other_x0 &&
                $y0 < $other_y1 && $y1 > $other_y0} {
                lappend doomed $sbox
                break
            }
        }
    }
    foreach sbox $doomed {
        odb::dbSBox_destroy $sbox
    }
    incr overlapping [llength $doomed]
}
puts "pdn: $overlapping spine V7 arrays removed under tile arrays"

# A spine stack whose M7 landing lies partly over a tile grid's M7 strap
# bends that strap's outline, which the deck forbids (M7.AUX.3, m03: 18 and
# 2 nm past the strap's west edge at the tiles' north edges). Such a stack's
# V6 array is removed: its M5 strap keeps its other crossings with the mesh,
# and its V5 array and M6 pad stay on the strap. Afterwards every via array
# with an M7 part that touches a tile strap lies wholly inside it.
proc via_layer_box {sbox layer_name} {
    set via [$sbox getBlockVia]
    set boxes [expr {$via eq "NULL" ? [[$sbox getTechVia] getBoxes] : [$via getBoxes]}]
    lassign [$sbox getViaXY] x y
    foreach box $boxes {
        if {[[$box getTechLayer] getName] eq $layer_name} {
            return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                         [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return {}
}

proc bent_m7_vias {block} {
    set dbu [$block getDbUnitsPerMicron]
    set bent {}
    foreach net_name {VDD VSS} {
        set straps {}
        set vias {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set m7 [via_layer_box $sbox M7]
                    if {$m7 ne {}} {
                        lappend vias [list $sbox {*}$m7]
                    }
                } elseif {[[$sbox getTechLayer] getName] eq "M7" &&
                          [$sbox getWireShapeType] eq "STRIPE" &&
                          [$sbox getDX] >= $dbu / 2} {
                    lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
        foreach via $vias {
            lassign $via sbox x0 y0 x1 y1
            foreach strap $straps {
                lassign $strap sx0 sy0 sx1 sy1
                if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0 &&
                    !($x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1)} {
                    lappend bent $sbox
                    break
                }
            }
        }
    }
    return $bent
}

set bent [bent_m7_vias $block]
foreach sbox $bent {
    odb::dbSBox_destroy $sbox
}
puts "pdn: [llength $bent] spine V6 arrays removed that stood partly over tile M7 straps"
set left [llength [bent_m7_vias $block]]
if {$left} {
    error "pdn: $left via arrays still stand partly over a tile M7 strap"
}

# ============================================================================
# Checks
# ============================================================================
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ============================================================================
# Checkpoint
# ============================================================================
write_db $build/2_pdn.odb
