# ----------------------------------------------------------------------------
# image.tcl
# Picture of the area that the ECO changed
# ----------------------------------------------------------------------------
read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Box of the cells that the start database lacks, with a margin
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START_DIR)/6_final.odb
set start_block [[$start getChip] getBlock]
set boxes {}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
    if {[$start_block findInst [$inst getName]] ne "NULL"} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
    error "no cell of $::env(BUILD_DIR)/6_final.odb is new"
}
set margin [expr {10 * $dbu}]
set x_min [expr {[tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] - $margin}]
set y_min [expr {[tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] - $margin}]
set x_max [expr {[tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] + $margin}]
set y_max [expr {[tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]] + $margin}]
puts [format "%d new cells in (%.1f %.1f) to (%.1f %.1f) um" [llength $boxes] \
    [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] \
    [expr {$x_max / double($dbu)}] [expr {$y_max / double($dbu)}]]

# Drawn without a display, the supply grid and fill left out. The new cells
# are selected, so that they stand out.
set ::env(QT_QPA_PLATFORM) offscreen
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
    if {[$start_block findInst [$inst getName]] eq "NULL"} {
        gui::select Inst [$inst getName] "" "" 0
    }
}
set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/Fill\ cell} {
    lappend options -display_option [list $control false]
}
save_image -width 1200 -area [list [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] \
    [expr {$x_max / double($dbu)}] [expr {$y_max / double($dbu)}]] {*}$options $::env(IMAGE)
