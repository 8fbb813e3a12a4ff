# ----------------------------------------------------------------------------
# settings.tcl
# Top-level floorplan, grid and placement settings
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================
set tile_master         rast_tile
set tile_pattern        *u_tile*
set queue_master        fakeregfile_128x64
set buffer_master       fakeregfile_64x64

# Die and channels (um)
set edge_um             2.16
set channel_target_um   10.0
set channel_max_um      12.0

# Keep-out around the SRAMs and the rows between them and the tile edges (um)
# The lanes above and below the SRAMs carry the spine's east-west traffic past
# each queue pair: about 600 wires at the middle columns (broadcast trunk,
# triangle link, configuration and two stamp streams). Over a pair only M6
# runs east-west, about 240 usable tracks once the grid's stacks are taken
# out, so the two lanes need about 360 more, 6 um each at some 30 usable M2,
# M4 and M6 tracks a micron.
set sram_halo_x_um      1.08
set sram_halo_y_um      0.54
set pin_lane_um         6.0

# Spine sizing from the top logic
# Cell area grows by scan, repair and the clock tree before routing.
set cell_growth         1.16
set spine_utilization   0.57

# Triangle-buffer spread (um), at most one bump pitch between macros
set buffer_pitch_max_um 40.0

# Regions at the spine's ends: name, instance pattern, end, length (um)
set spine_regions {
    {link_input    u_link_input.*                         west 30}
    {stream_reset  g_tile*.u_stream_output.reset_sync_n*  east 30}
}

# Pins, west groups from north to south, east in one group a stream
set pin_layers          {M4 M6}
set west_pin_groups     {{ahb_* fabric_clk fabric_rst_n} {core_clk core_rst_n scan_*} {tri_*}}
set east_pins           stamp_*

# Taps
set tap_distance_um     25

# Flops that keep no scan mux
set scan_exclude        *sync_stage*

# ============================================================================
# Power grid
# ============================================================================
# Bump pads over the block, one lattice a rail, the second rail offset by
# half a pitch in both directions
set bump_pitch_um       40.0
set bump_pad_um         16.0

# Rails and spine straps
set rail_width_um       0.018
set m5_width_um         0.12
set m5_pitch_um         2.16
set sram_m5_width_um    0.12
set sram_m5_pitch_um    1.08

# Tile feed and top mesh
set m7_width_um         0.544
set m7_pitch_um         8.0
set m8_width_um         1.6
set m8_pitch_um         8.0
set m9_width_um         1.6
set m9_pitch_um         8.0

# Cut pitches above M6, against the deck's V6 and V8 spacing
set m6_m7_cut_pitch     {0.34 0.08}
set m8_m9_cut_pitch     0.114

# Layer resistance that the platform leaves out (kohm/um, extraction rules)
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

# Power for the grid's own drop analysis
# The tiles are counted at 1.6 W/mm2 until their own runs give a figure.
set tile_power_density  1.6
set sram_power_mw       {fakeregfile_128x64 4.0 fakeregfile_64x64 3.0}
set supply_v            0.7
set ir_limit_pct        2.5

# ============================================================================
# Placement
# ============================================================================
set place_density       0.57
set min_layer           M2
set max_layer           M7
