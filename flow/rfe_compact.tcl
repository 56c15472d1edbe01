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

# With the base's M7 straps, both VDD straps over tag macros 1 and 5 passed
# at the column's edges (0.04 um outside the west edge, 0.36 um inside the
# east one), the macros got no M6 to M7 VDD via, and sign-off read 11.62%
# of static drop there (run r27). Moved 48 tracks (3.072 um) east, each
# tag column's VDD strap lies 1.80 to 3.88 um inside its west edge, as in
# the base (1.76 to 3.84 um). Moving the cluster 3.036 um west in place of
# the straps left a 2 um channel at the east edge, where the grid added an
# M7 pair on reserved tracks (run r28).
set m7_strap_shift 48

# The miss queue's last stage stands at the centre channel's west mouth,
# beside the miss pins, with the fill input registers. Placed freely it
# spread from 2.8 to 155.7 um east (run r25).
set west_edge_registers {u_mtrk.miss_data* u_mtrk.miss_valid* u_mtrk.miss_xfer_q*}

# Macro clock buffers and tag gates are sinks of the tree: hung on the
# built tree they slowed the inner nodes and took the base's skew at SS from
# 11.5 ps to 48.9 ps (run r23).
set macro_clocks_as_sinks 1

# A BUFx16f root and trunk cells: with the base's BUFx12 at most, the tree
# took 409 ps at SS from the north pin to the flops' mean, against the
# base's 396 ps (estimates after the tree, run r26); with BUFx16f it took
# 341 ps at the same skew. Larger leaf clusters (32 sinks, 60 um) took 442 ps.
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# Port budgets from the routed tree's mean arrival, as sign-off counts them,
# as in the grade and the revision.
set reread_on_extraction 1

# Hold margin on extracted wires, in ps
set routed_hold_margin 4
