# ----------------------------------------------------------------------------
# pdn.tcl
# Tile power grid on M1, M2, M5 and M6
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/openroad.tcl

read_db $build/2_floorplan.odb
source [file dirname [info script]]/../common/settings.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ============================================================================
# Grid
# ============================================================================
# The tile's share of the static drop is 0.5% of the supply, 3.5 mV at the
# typical 0.7 V, and the top feeds the tile only through the M6 straps, which
# are the tile's supply pins. Below the band, M6 straps of the kit's stock
# width stand every 5.4 um and the drop stays under 1 mV. The north third
# has no M6, so its cells draw through the M5 straps alone over up to 27 um,
# and that run sets the M5 straps. A placed tile at 15 mW (20% activity)
# dropped 7.9 mV in the band with 0.312 um straps every 2.7 um, 5.2 mV with
# 0.408 um every 2.16 um and 4.4 mV with 0.6 um every 2.7 um. The middle
# choice takes 42% of the M5 tracks, and the band's margin rests on the real
# activity being lower than that estimate.
set m5_width  0.408
set m5_pitch  2.16
set m6_width  0.288
set m6_pitch  5.4
set m6_offset 0.513

define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.096 \
    -pitch $m5_pitch -offset 0.6

# M6 strap pairs stop below the band that the floorplan reserved for the top
set m6_spacing 0.096
set band_bottom [expr {1e9}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
        set band_bottom [expr {min($band_bottom, [$box yMin] / double($dbu))}]
    }
}
set core       [$block getCoreArea]
set core_lower [expr {[$core yMin] / double($dbu)}]
set pair       [expr {2 * $m6_width + $m6_spacing}]
set m6_straps  [expr {int(floor(($band_bottom - $core_lower - $m6_offset - $pair) / $m6_pitch)) + 1}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_offset -number_of_straps $m6_straps

# Each rail meets an M5 strap through a stack of two cuts, not a full row.
# A full row puts an M3 pad as wide as the strap on every rail, which shuts
# the M3 tracks under the straps that the global router still counts, and
# detailed routing was left with 3000 M3 shorts. The current of one rail
# crossing is a few microamperes, so two cuts cost no measurable drop.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_pdn.odb
