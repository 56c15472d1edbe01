==========================================
Reference fetch engine: integration notes
==========================================

.. integration.rst : what the chip top must provide and keep

1. Reset and the memory fabric
==============================

``core_rst_n`` comes from the decoder's reset controller, synchronous to
``core_clk``. The same reset must clear this engine's outstanding misses in
the memory fabric, because tracker entries are free after reset and their
numbers are reused by the first misses that follow. A beat that still arrives
for a free entry is accepted and dropped. A beat for an entry that has been
allocated again would be written into the new tile, so the fabric must not
send one.

The links are quiet in every cycle of reset, and the first command can be
sent on the second edge after reset ends (interface, section 2).

2. Port budgets
===============

The engine's port budgets in ``func`` count from the mean clock arrival at
its registers, as given in the table below. Every port is driven by or
captured in a flop at its own edge. ``row_ready`` alone passes one gate before
its register.

=============================== ======== ===================== =============
Ports                           Edge     Input delay (max)     Output delay
=============================== ======== ===================== =============
cmd_*, core_rst_n               north    380 ps                380 ps
row_*                           east     380 ps                380 ps
fill_*, miss_*                  west     500 ps                470 ps
scan_* (shift, 10 ns)           south    3.0 ns                3.0 ns
=============================== ======== ===================== =============

The budgets assume BUFx4_ASAP7_75t_R drivers and 10 fF loads.

3. Routing reservation
======================

Every third M7 track over the whole block (pitch 64 nm) is reserved for the
decoder's reconstruction buses. The block carries a routing obstruction on
each of them, and no signal shape of the block lies on them. M8 and M9 carry
power only.

4. Supplies
===========

``VDD`` and ``VSS`` are pins on M9 straps across the block. The top connects
its grid to them from above. The block's own static drop is held to 3% per
rail at the macro powers of the plan (section 9); the top's drop adds to it.
