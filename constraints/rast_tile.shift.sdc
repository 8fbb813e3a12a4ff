# ----------------------------------------------------------------------------
# rast_tile.shift.sdc
# Tile constraints in scan shift mode
# ----------------------------------------------------------------------------
# Times in ps and loads in fF, as the ASAP7 Liberty files use them.

# ============================================================================
# Clock
# ============================================================================
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ============================================================================
# Mode
# ============================================================================
# Shift holds scan_en high, so every flop takes its scan input and every clock
# gate passes the clock. The reset stays free, since it also steers capture.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================
source [file dirname [info script]]/rast_tile.ports.sdc
source [file dirname [info script]]/derates.sdc

# ============================================================================
# Port budgets
# ============================================================================
# Every port gets a quarter of the 10 ns shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs  [all_inputs -no_clocks]

set_input_delay  {*}$outside -max 2500 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
