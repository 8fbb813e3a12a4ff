# ----------------------------------------------------------------------------
# settings.tcl
# Parasitics, routing layers and cell choice
# ----------------------------------------------------------------------------
# Sourced once the design and its technology are loaded.

source $kit_dir/setRC.tcl

set layers [dict create \
    rast_tile {signal M2-M6 clock M4-M6} \
    rast_top  {signal M2-M7 clock M4-M7}]
set_routing_layers -signal [dict get $layers $level signal] \
    -clock [dict get $layers $level clock]

set_dont_use $kit_dont_use
