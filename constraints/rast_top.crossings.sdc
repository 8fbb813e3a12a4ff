# ----------------------------------------------------------------------------
# rast_top.crossings.sdc
# Bounds on clock crossings and the asynchronous reset
# ----------------------------------------------------------------------------
# core_clk and fabric_clk are asynchronous. Every crossing ends in a two-flop
# synchronizer, or in the holding or staging registers that a synchronized
# request or acknowledge qualifies, so each is bounded to one core period
# with the clock trees left out, and has no hold check.

# Commit request, holding register and status into the core
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Commit acknowledge and status into the fabric
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Asynchronous crossings have no hold relation between the clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Asynchronous crossings have no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# core_rst_n is asserted asynchronously at the clear pins of the reset
# synchronizer and of its copies at the stream outputs, and released through
# them, so its paths into those pins are bounded like a crossing
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n] \
    -to [get_pins -of_objects [get_cells -filter "ref_name =~ DFFASRHQN*"] -filter "name == RESETN"]

# The release of core_rst_n has no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]
