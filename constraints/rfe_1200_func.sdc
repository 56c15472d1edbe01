# -----------------------------------------------------------------------------
# rfe_1200_func.sdc : functional mode of the 1.2 GHz grade
# -----------------------------------------------------------------------------

# The base's functional constraints with core_clk at 833 ps. Port budgets,
# uncertainty, derates, drivers and loads stay those of the base, since the
# neighbours' delays do not shrink with this block's clock.
set ::core_clk_period 833

# Every port keeps 10 ps of hold at each corner for a top that times the
# block flat: its minimum delay is -10 ps in place of 0.
set ::port_hold_margin 10
source constraints/rfe_func.sdc
