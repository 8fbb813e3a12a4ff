# ----------------------------------------------------------------------------
# hold_miss.sdc
# Negative case of scan-en-hold: a hold that cannot be met
# ----------------------------------------------------------------------------
# A hold uncertainty of 2 ns on fabric_clk, read after the func constraints,
# makes every hold check of scan_en into the fabric fail, and the check must
# fail on the violations.
set_clock_uncertainty -hold 2000 [get_clocks fabric_clk]
