# ----------------------------------------------------------------------------
# released_crossing.sdc
# Negative case of scan-en-hold: the hold exception of release 1.1
# ----------------------------------------------------------------------------
# Release 1.1 wrote the hold exception from core_clk to fabric_clk from the
# clock, which also takes in the core-timed input scan_en. Read after the
# func constraints, it removes every hold check of scan_en into the fabric
# again, and the check must fail for want of a hold path.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
