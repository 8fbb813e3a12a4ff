# ----------------------------------------------------------------------------
# rast_top.func.sdc
# Top constraints in functional mode
# ----------------------------------------------------------------------------
# Times in ps and loads in fF, as the ASAP7 Liberty files use them.

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk   -period 909  [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# ============================================================================
# Drivers, loads and derates
# ============================================================================
source [file dirname [info script]]/rast_top.ports.sdc
source [file dirname [info script]]/derates.sdc

# The SRAMs have only a typical view, so their delays carry 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# The tile's timing views carry one arc an output, from its latest path
# (OpenSTA's write_timing_model writes no early arcs). On the routed tile of
# m03 the earliest path to an output, with the tile's own 0.95 early derate,
# was down to 0.885 of the view's arc at FF and 0.877 at SS (st_tag[7]), so
# the top read hold from the tile's outputs 11 ps kinder than flat timing.
# Early arcs of the views are derated to 0.87. Flat timing, which reads the
# tile's netlist, holds the top to this. Where the tile is a netlist, there
# is no such library cell and no derate.
if {[llength [get_lib_cells -quiet */rast_tile]]} {
    set_timing_derate -early 0.87 -cell_delay [get_lib_cells */rast_tile]
}

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Triangle link
set_input_delay  {*}$core -max 370 [get_ports tri_* -filter "direction == input"]
set_input_delay  {*}$core -min 0   [get_ports tri_* -filter "direction == input"]
set_output_delay {*}$core -max 370 [get_ports tri_ready]
set_output_delay {*}$core -min 0   [get_ports tri_ready]

# Stamp streams
set_input_delay  {*}$core -max 410 [get_ports stamp_ready*]
set_input_delay  {*}$core -min 0   [get_ports stamp_ready*]
set_output_delay {*}$core -max 410 [get_ports stamp_* -filter "direction == output"]
set_output_delay {*}$core -min 0   [get_ports stamp_* -filter "direction == output"]

# AHB-Lite, with HRESETn released synchronously by the system
set_input_delay  {*}$fabric -max 1250 [get_ports {ahb_* fabric_rst_n} -filter "direction == input"]
set_input_delay  {*}$fabric -min 0    [get_ports {ahb_* fabric_rst_n} -filter "direction == input"]
set_output_delay {*}$fabric -max 1250 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -min 0    [get_ports ahb_* -filter "direction == output"]

# Scan, a quarter of each chain's clock period
# Chains 0 to 8 run on core_clk and chain 9 on fabric_clk. scan_en is timed
# against core_clk alone. It is left free in this mode, so that the flow,
# which reads this file, repairs hold on the shift links.
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay  {*}$core   -max 228 [get_ports scan_en]
set_input_delay  {*}$core   -min 0   [get_ports scan_en]
set_input_delay  {*}$core   -max 228 $core_scan_in
set_input_delay  {*}$core   -min 0   $core_scan_in
set_input_delay  {*}$fabric -max 625 [get_ports {scan_in[9]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[9]}]
set_output_delay {*}$core   -max 228 $core_scan_out
set_output_delay {*}$core   -min 0   $core_scan_out
set_output_delay {*}$fabric -max 625 [get_ports {scan_out[9]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[9]}]

# scan_en is held low throughout functional operation and changes only on
# the way into and out of scan shift, whose clocks run at 10 ns. Its paths
# to core registers get that time, 11 core periods, with hold at the launch.
set_multicycle_path -setup -end 11 -from [get_ports scan_en] -to [get_clocks core_clk]

# Hold of the same scan_en paths stays at the launch edge
set_multicycle_path -hold -end 10 -from [get_ports scan_en] -to [get_clocks core_clk]

# The same 10 ns, 4 fabric periods, for scan_en into the fabric chain and
# clock gates. It is no crossing, since it is static in this mode, so the
# crossing bounds, which start at registers, do not cover it.
set_multicycle_path -setup -end 4 -from [get_ports scan_en] -to [get_clocks fabric_clk]

# Hold of the same scan_en paths stays at the launch edge, since scan_en
# changes just after the edge that launches it
set_multicycle_path -hold -end 3 -from [get_ports scan_en] -to [get_clocks fabric_clk]

# ============================================================================
# Clock crossings
# ============================================================================
source [file dirname [info script]]/rast_top.crossings.sdc
