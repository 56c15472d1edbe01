# -----------------------------------------------------------------------------
# rfe_1200.tcl : layout settings of the 1.2 GHz grade
# -----------------------------------------------------------------------------

# Port budgets from the routed tree's mean arrival, as sign-off counts them:
# read on the estimated tree, the trial's func and shift hold looked 13 to
# 30 ps better than sign-off found (run r15).
set reread_on_extraction 1

# Hold margin on extracted wires, in ps. The reference register of the port
# budgets moves with each round of repair.
set routed_hold_margin 4
