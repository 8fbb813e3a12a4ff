# ----------------------------------------------------------------------------
# rast_tile.func.sdc
# Tile constraints in functional mode
# ----------------------------------------------------------------------------
# Times in ps and loads in fF, as the ASAP7 Liberty files use them.

# ============================================================================
# Clock
# ============================================================================
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ============================================================================
# Drivers, loads and derates
# ============================================================================
source [file dirname [info script]]/rast_tile.ports.sdc
source [file dirname [info script]]/derates.sdc

# ============================================================================
# Port budgets
# ============================================================================
# The tile's ports meet registers of the top on the same core_clk tree. The
# top's share of each crossing, estimated in ps at SS with derates:
#
#   path                                      top logic  wire  skew  total
#   bc_* from the broadcast root register         60      180    50    290
#   cfg_* from the configuration registers        60      180    50    290
#   st_* into the stamp queue beside the tile    115       40    50    205
#   bc_credit, bc_idle to the dispatch counters   70      170    50    290
#
# Top logic is the root register's clock to output (60), the queue's write
# enable and the SRAM's 50 ps setup with its 10% derate (115), or the credit
# counter's update (70). Wire is about 250 um of buffered M5/M6 trunk and tap
# from the spine centre to the far tiles, or 40 um to the queue. Skew is the
# top's tree against the tile's insertion delay.
#
# Inputs are therefore given 40% of the period (364 ps) after the edge, and
# outputs must leave 364 ps before the next one. That covers every row above
# and still leaves the tile 518 ps from port to register after uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs  [all_inputs -no_clocks]

set_input_delay  {*}$outside -max 364 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 364 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
