# ----------------------------------------------------------------------------
# figures.tcl
# Slack and cell figures for the stage summaries
# ----------------------------------------------------------------------------

# Worst slack in ps at one corner, max for setup and min for hold
proc corner_slack {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc corner_tns {corner} {
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
}

# Cells without taps, fill and decap, their area and flavour shares
proc cell_figures {block} {
    set dbu      [$block getDbUnitsPerMicron]
    set cells    0
    set area     0.0
    set flavours [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
            dict incr flavours $vt
        }
    }
    set core      [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
    set area      [expr {$area / $dbu / $dbu}]
    return [dict create cells $cells area $area \
        utilization [expr {100.0 * $area / $core_area}] \
        slvt [expr {100.0 * [dict get $flavours SL] / $cells}] \
        lvt  [expr {100.0 * [dict get $flavours L] / $cells}] \
        rvt  [expr {100.0 * [dict get $flavours R] / $cells}]]
}
