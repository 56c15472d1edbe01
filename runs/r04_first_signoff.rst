=======================================
Run r04: first whole sign-off
=======================================

.. r04_first_signoff.rst : whole sign-off on the routed layout, and its fault

The whole sign-off (``signoff run signoff/rfe.toml -j 6 --record``) ran on
the layout built by ``make finish`` from commit c6af5fa plus the RTL of
commit 2552b97 (``RFE_READS`` = 3). It took 31 minutes.

Failures
========

The verdict was SIGNOFF FAIL: 22 checks passed, and gatesim, equiv, rtl,
structure, power and ir failed. The report's lines were:

::

   FAIL  equiv   fail registers: 7 of 11375 registers' next states differ from
                 the synthesised netlist: u_out.row_data[154], u_out.row_data[78],
                 u_out.skid_row[154], u_out.skid_row[78], u_xbar.line8[158] and 2 more
   ERROR power   the workload test=workload fails on the final netlist: BENCH FAIL,
                 after: ERROR cycle 223: command 5 (id 0x06) row 12 lane 7:
                 row_data 0x22f, model 0x32f
   FAIL  structure  fail unread_input: 50 unread inputs not listed under [[allow]]
                 what = "unread_input": cmd_data[100], cmd_data[101], ...

gatesim failed on the final netlist only (12 of 24 items); the synthesised
netlist passed every run. rtl showed the same 7 registers as equiv.

Diagnosis
=========

The workload was run at gate level on netlists written after each step of
the layout. The placed netlist passed, and the netlist written right after
the scan chains were reordered by clock leaf (clock tree stage) failed at
the same row and lane as sign-off.

The reorder script walks back from each ``scan_out`` port through buffers
to find the pin that it rewires to the chain's new last flop. Timing repair
had put a buffer on the last flop's output that fed both the port buffer and
functional logic. The walk went through it and rewired its input, so six
functional nets (one per chain that had such a buffer) took another flop's
value.

The 50 unread inputs are the reserved bits 103:66 and 123:112 of the command
word, which no packet format reads.

Fix
===

- The walk stops below a buffer whose output feeds more than one input, and
  the check that the port is driven from the last flop follows buffers to
  their source (``scripts/scan_reorder.tcl``).
- The reserved bits are listed under ``[[allow]]`` with their reason.

The gate-level workload on the netlist written after the reorder, before
and after the fix, is given in the table below.

========================== ==================================================
Netlist                    Workload at gate level
========================== ==================================================
placed                     BENCH PASS
clock tree, before reorder BENCH PASS
after reorder, before fix  ERROR cycle 223, command 5, row 12, lane 7
after reorder, after fix   BENCH PASS
========================== ==================================================

Figures of this run
===================

Setup slack +33.3 ps (func SS), hold slack +4.9 ps (FF), 48,038 synthesised
cells, cell area 9,135.9 um2, die 52,634 um2, wire length 601,440 um. Power
and IR drop were not measured, since the workload failed on the final
netlist.
