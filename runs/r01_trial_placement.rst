==========================================
Run r01: trial netlist through placement
==========================================

.. r01_trial_placement.rst : first floorplan and placement of the full netlist

The first full netlist (``RFE_READS`` = 4, 11,413 flops) was taken through
the floorplan and placement stages at layout commit 8dfd783. The exit
criterion of the trial netlist is a placed worst setup slack no worse than
-47 ps at SS with scan flops, clock gates, OCV and uncertainty.

Cause and fix
=============

Port buffers, which sign-off needs at every switching port, cost 134 ps on
the first placement. Without timing repair before legalisation the worst
slack was -54 ps. The place stage now buffers the ports and repairs setup
before detailed placement.

Results
=======

The figures of the run are given in the table below (SS, ideal clocks).

===================================== ==================
Figure                                r01
===================================== ==================
die, core (um)                        259.2 x 207.36, 253.8 x 203.04
starting utilisation                  45.56%
cells after placement                 57,612 (no taps or macros)
cell area                             9,317 um2
scan flops, chains                    11,505 in 8 chains
worst setup after repair_design       -23 ps
worst setup after repair_timing       +46 ps, TNS 0
congestion (global route of a copy)   120% at worst in bank 7's pin channel
longest bank read run (DR-10)         59 um (limit 150)
===================================== ==================

Not checked in this run: clock tree, routing, hold.
