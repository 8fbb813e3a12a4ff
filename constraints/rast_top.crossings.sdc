# ----------------------------------------------------------------------------
# rast_top.crossings.sdc
# Bounds on clock crossings and the asynchronous reset
# ----------------------------------------------------------------------------
# core_clk and fabric_clk are asynchronous. Every crossing ends in a two-flop
# synchronizer, or in the holding or staging registers that a synchronized
# request or acknowledge qualifies, so each is bounded to one core period
# with the clock trees left out, and has no hold check. Every crossing starts
# at a register, so each bound and hold exception below starts at the
# registers of its clock: an input port timed against a clock is no crossing
# and keeps its own setup and hold checks. The one port path between the
# clocks, scan_en into the fabric, has its own multicycle in
# rast_top.func.sdc. No path runs from a register of either clock to an
# output port timed against the other.

# Commit request, holding register and status into the core
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock fabric_clk] -to [get_clocks core_clk]

# Commit acknowledge and status into the fabric
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks fabric_clk]

# Asynchronous crossings have no hold relation between the clocks
set_false_path -hold -from [all_registers -clock fabric_clk] -to [get_clocks core_clk]

# Asynchronous crossings have no hold relation between the clocks
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks fabric_clk]

# core_rst_n is asynchronous to core_clk and reaches only the first stages
# of the two reset synchronizers, which take both of its edges, so its paths
# into them are bounded like a crossing
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n] \
    -to [get_pins -of_objects [get_cells {u_core_reset_sync.sync_stage1* u_stream_reset_sync.sync_stage1*}] -filter "name == D"]

# core_rst_n has no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]
