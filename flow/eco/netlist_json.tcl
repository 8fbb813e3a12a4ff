# ----------------------------------------------------------------------------
# netlist_json.tcl
# Synthesized netlist as JSON for cone extraction
# ----------------------------------------------------------------------------
yosys -import
source [file dirname [info script]]/../common/kit.tcl

# Cells and macros as black boxes with their pin directions
read_liberty -lib {*}[kit_libs SS]
# The Liberty files that give the cells' functions to cones.py
set file [open $::env(JSON).libs w]
puts $file [join [kit_libs SS] "\n"]
close $file
read_liberty -lib {*}$kit_macro_libs
read_liberty -lib $::env(TILE_VIEWS)/rast_tile.ss.lib

read_verilog $::env(NETLIST)
hierarchy -check -top rast_top
write_json $::env(JSON)
