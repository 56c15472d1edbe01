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

# Macro clock buffers and tag gates are sinks of the tree, with a BUFx16f
# root and trunk cells, as in the compact derivative (runs r23 and r26).
# With the base's tree the grade's worst setup path at SS, from stage C of
# tag lookup through the stall into a tag macro's read address, lost
# 143 ps to the clock: its launch register at 451.7 ps, the macro's read
# clock at 308.4 ps (run r30).
set macro_clocks_as_sinks 1
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
