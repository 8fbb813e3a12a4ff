# ----------------------------------------------------------------------------
# move_pin.tcl
# Placed tile with a moved pin and a cut chain
# ----------------------------------------------------------------------------
read_db $::env(BUILD_DIR)/3_place.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set box   [lindex [[lindex [[$block findBTerm bc_valid] getBPins] 0] getBoxes] 0]
set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]

place_pin -pin_name bc_valid -layer M5 -pin_size {0.024 0.192} \
    -location [list $x [expr {[$die yMin] / double($dbu)}]] -force_to_die_boundary

# The SI of one flop in the middle of the chain is tied low
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        lappend flops $inst
    }
}
set cut [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] \
    [expr {[llength $flops] / 2}]]
set tie_net [odb::dbNet_create $block check_cut_tie]
set tie     [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] check_cut_tie]
[$tie findITerm L] connect $tie_net
$tie setLocation {*}[$cut getLocation]
$tie setPlacementStatus PLACED
[$cut findITerm SI] disconnect
[$cut findITerm SI] connect $tie_net

file mkdir $::env(BUILD_DIR)/check
write_db $::env(BUILD_DIR)/check/moved_pin.odb
