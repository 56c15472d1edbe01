# -----------------------------------------------------------------------------
# rfe_compact.tcl : layout settings of the compact derivative
# -----------------------------------------------------------------------------

# Outline
# The base's die height, and 219.24 um of width (4,060 sites) for 44,988 um2
# under the slot's 45,000 um2.
set die_size {219.24 205.2}

# Fill registers and the miss queue's last stage stand at the centre
# channel's west mouth, with their 217 pins packed around it, so the strip
# west of the banks needs no room of its own.
set west_strip    6.0
set west_pin_span 22.0

# With a narrower east region, placement spilled the crossbar's lane stage
# and the output stage into the centre channel's east end (49% of its room
# against the base's 42%), and global routing left 12 horizontal edges over
# capacity there (run r25): the placer had judged its routes on full tracks.
# It now sees the capacity that the route stage holds back.
set place_route_adjustments 1

# Aimed at the full held-back capacity, the placement still left 10 edges
# one track over after the tree and its 1,322 hold buffers (run r25). The
# placer aims at 90% of it, leaving the tree and repair their routes.
set place_routability_target 0.9

# The base's 50 spare islands, on the derivative's grid
set spare_islands 50

# Port budgets from the routed tree's mean arrival, as sign-off counts them,
# as in the grade and the revision.
set reread_on_extraction 1

# Hold margin on extracted wires, in ps
set routed_hold_margin 4
