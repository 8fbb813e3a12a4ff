# ----------------------------------------------------------------------------
# move_pin.tcl
# Copy of the placed tile with one pin on the south edge
# ----------------------------------------------------------------------------
read_db $::env(BUILD_DIR)/3_place.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set box   [lindex [[lindex [[$block findBTerm bc_valid] getBPins] 0] getBoxes] 0]
set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]

place_pin -pin_name bc_valid -layer M5 -pin_size {0.024 0.192} \
    -location [list $x [expr {[$die yMin] / double($dbu)}]] -force_to_die_boundary

file mkdir $::env(BUILD_DIR)/check
write_db $::env(BUILD_DIR)/check/moved_pin.odb
