=======================================
Run r03: first routed layout
=======================================

.. r03_first_route.rst : global and detailed route, finish, partial sign-off

The ``RFE_READS`` = 3 netlist of RTL commit 990588f was routed with the
layout stages of commit c6af5fa, and the timing, layout and deck groups of
sign-off were run on its final DEF and GDS.

Cause and fix
=============

Global routing first overflowed on 12 gcell edges, in the pin channels of
banks 6 and 7 and over the crossbar. The placer filled the channels between
the bank macros with logic, and the pin channels' wires had no room left.
A soft placement blockage over each bank's pin channel and
routability-driven global placement left 2 edges; lowering the capacity held
back on M4 to M7 from 25% to 15% (M2 30%, M3 25%) cleared them.

Results
=======

The figures of the run are given in the table below.

================================== ==================================
Figure                             r03
================================== ==================================
global route overflow              0 edges (was 12)
router violations                  0; wiring faults 0
signal shapes on reserved M7       0
cells routed                       55,803 (1,025 hold, 887 clock)
setup, func SS (sign-off)          +43.1 ps
hold, FF (sign-off)                +3.4 ps
clock skew, port skew, clock slew  51.0 ps, 25.7 ps, 25.9 ps
sign-off timing group              8 of 8 checks pass
placement, macros, grid, routing   pass (antenna N/A on the kit)
drc, lvs                           pass
================================== ==================================

Not run: function, logic, power, IR drop and a whole sign-off.
