# -----------------------------------------------------------------------------
# rfe_lp.tcl : layout settings of the low-power revision
# -----------------------------------------------------------------------------

# Port budgets from the routed tree's mean arrival, as sign-off counts them,
# as for the 1.2 GHz grade (run r15).
set reread_on_extraction 1

# Hold margin on extracted wires, in ps
set routed_hold_margin 4

# Setup margin of the repair after the tree, in ps. The bank gates' stage
# lies on the paths into banks 4 and 5, which must keep 10 ps at SS before
# routing.
set tree_setup_margin 10

# Inner tree nodes made BUFx4 by the builder are swapped for BUFx12: in the
# first attempt (run r20) the port registers below one such node came
# 52.8 ps after the flops' mean at SS, over sign-off's 47.15 ps.
set trunk_buffer BUFx12_ASAP7_75t_R
