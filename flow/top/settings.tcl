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
# Over a queue pair only M6 runs east-west, and the grid's stacks take 40% of
# it, so about 240 tracks remain there. p03 placed about 970 nets across pair
# 1 (triangle link, setup to buffer, broadcast trunk, configuration and the
# streams of column 0). With those streams moved into the tiles' M6 band,
# about 870 remain, and the lanes above and below the pair carry the other
# 630 at some 40 usable M2, M4 and M6 tracks a micron.
set sram_halo_x_um      1.08
set sram_halo_y_um      0.54
set pin_lane_um         9.0

# Spine sizing from the top logic
# Cell area grows by scan, repair and the clock tree before routing.
set cell_growth         1.16
set spine_utilization   0.57

# Triangle-buffer spread (um), at most one bump pitch between macros
set buffer_pitch_max_um 40.0

# Regions at the spine's ends: name, instance patterns, end, length (um),
# ports whose buffers join the region
# The stream outputs sit at the east end, so that each stream runs east as
# the 50 wires from its queue's read stage, which the band can carry. The
# output registers (stamp_*) and queue pair 3, which stands inside that
# region, are members too.
set spine_regions {
    {link_input    {u_link_input.*}                                west 30  {tri_*}}
    {stream_output {g_tile*.u_stream_output.* g_tile*.slot_return* u_stream_reset_sync.*
                    stamp_* g_tile??[37]??.u_stamp_queue.*}        east 110 {stamp_*}}
}

# Masters that keep state, never pulled into a region by their loads
set sequential_masters  {^(DFF|SDF|ICG|DHL|DLL|ASYNC)}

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
set m8_width_um         0.6
set m8_pitch_um         4.0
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

# Stream repeaters, one a wire in each channel that the stream crosses
set stream_repeater     BUFx4f_ASAP7_75t_R

# Scan enable tree: sinks a leaf buffer, buffers a node
set scan_en_leaf_size   32
set scan_en_fanout      8
set scan_en_leaf_buffer BUFx4f_ASAP7_75t_R
set scan_en_node_buffer BUFx12f_ASAP7_75t_R

# ============================================================================
# Clock tree
# ============================================================================
# LVT buffers on M5 wires, which the platform's default estimate (51 ohm/um)
# would take for much slower than they route
set cts_root_buffer     BUFx12f_ASAP7_75t_L
set cts_buffers         {BUFx12f_ASAP7_75t_L}
set cts_wire_layer      M5

# Register balance after the tree (ps, um)
# The target sits a little above the gated registers' mean, so that fewer
# gates must be hung earlier. A step is one BUFx12f with a short wire, at
# each corner. Port registers are steered into a window around the mean
# that leaves routing a third of sign-off's 5% of the period.
set cts_balance_lift_ps       10
set cts_balance_late_ps       15
set cts_balance_step_ps       {ss 16.0 tt 12.0 ff 9.5}
set cts_balance_leaf_ps       15
set cts_balance_passes        3
set cts_balance_cluster_um    40
set cts_balance_reach_um      80
set cts_port_window_ps        30

# Repair margins after the tree (ps)
set cts_setup_margin    10
set cts_hold_margin     15

# ============================================================================
# Routing
# ============================================================================
# A quarter of every layer is held back from global routing for the detailed
# router's pin access.
set route_adjustment    0.25
set route_iterations    64

# Repair margins at global route (percent, ps)
# Repaired without margins, 189 stream-repeater and spine pins came out over
# the 320 ps slew limit at SS once extracted, and setup missed by 1.3 ps
# after +7.5 ps at global route (r03, o03). On m03's routed top, over the
# 2,804 pins above 200 ps in both, extracted slew at SS was 1.03 times the
# global-route estimate at the median, 1.19 at the 90th percentile and 1.35
# at the 99th (up to 1.62 on a few broadcast pins into the tiles). A 30%
# margin leaves 224 ps, which 1.35 times takes to 302 ps.
set grt_slew_margin     30
set grt_cap_margin      20
set grt_setup_margin    20
set grt_hold_margin     20
