# ----------------------------------------------------------------------------
# rast_top.shift.sdc
# Top constraints in scan shift mode
# ----------------------------------------------------------------------------
# Times in ps and loads in fF, as the ASAP7 Liberty files use them.

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk   -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# ============================================================================
# Mode
# ============================================================================
# Shift holds scan_en high, so every flop takes its scan input and every clock
# gate passes the clock. The resets stay free, since they also steer capture.
set_case_analysis 1 [get_ports scan_en]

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
# Every port gets a quarter of the 10 ns shift period against its own clock.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

set fabric_inputs  [get_ports {ahb_* fabric_rst_n scan_in[9]} -filter "direction == input"]
set fabric_outputs [get_ports {ahb_* scan_out[9]} -filter "direction == output"]
set core_inputs    [get_ports {tri_* stamp_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]} -filter "direction == input"]
set core_outputs   [get_ports {tri_* stamp_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]} -filter "direction == output"]

set_input_delay  {*}$core   -max 2500 $core_inputs
set_input_delay  {*}$core   -min 0    $core_inputs
set_output_delay {*}$core   -max 2500 $core_outputs
set_output_delay {*}$core   -min 0    $core_outputs
set_input_delay  {*}$fabric -max 2500 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 2500 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# ============================================================================
# Clock crossings
# ============================================================================
source [file dirname [info script]]/rast_top.crossings.sdc
