# -----------------------------------------------------------------------------
# rfe_compact_func.sdc : functional mode of the compact derivative
# -----------------------------------------------------------------------------

# The base's functional constraints at 943 ps. Every port keeps 10 ps of hold
# at each corner for a top that times the block flat: its minimum delay is
# -10 ps in place of 0.
set ::port_hold_margin 10
source constraints/rfe_func.sdc
