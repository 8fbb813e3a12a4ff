# ----------------------------------------------------------------------------
# rast_tile.ports.sdc
# Tile port drivers and loads
# ----------------------------------------------------------------------------

# Drivers
# The timing views are written with timing_model set, because
# write_timing_model folds a driving cell into every arc of the model.
if {![info exists ::timing_model]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Loads
set_load 4 [all_outputs]
