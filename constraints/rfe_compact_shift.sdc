# -----------------------------------------------------------------------------
# rfe_compact_shift.sdc : scan shift mode of the compact derivative
# -----------------------------------------------------------------------------

# The base's shift constraints, with the same 10 ps of port hold margin as in
# func.
set ::shift_port_hold_margin 10
source constraints/rfe_shift.sdc
