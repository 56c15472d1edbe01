# -----------------------------------------------------------------------------
# rfe_1200_views.sdc : timing views of the 1.2 GHz grade
# -----------------------------------------------------------------------------

# The base's view constraints with core_clk at 833 ps, as in
# rfe_1200_func.sdc.
set ::core_clk_period 833
source constraints/rfe_views.sdc
