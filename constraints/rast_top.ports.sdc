# ----------------------------------------------------------------------------
# rast_top.ports.sdc
# Top port drivers and loads
# ----------------------------------------------------------------------------

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Loads
set_load 12 [get_ports stamp_* -filter "direction == output"]
set_load 8  [get_ports ahb_*   -filter "direction == output"]
set_load 4  [get_ports {tri_ready scan_out*}]
