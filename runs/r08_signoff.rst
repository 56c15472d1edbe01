=====================================
Run r08: whole sign-off, SIGNOFF PASS
=====================================

.. r08_signoff.rst : whole sign-off of the layout with the new grid and tag clock gates

The layout that ``make finish THREADS=8`` built from commit e5f1317 (tag
macro clock gates, the grid of run r07, ``RFE_READS`` = 3) was judged by
``signoff run signoff/rfe.toml -j 8 --record``.

Verdict
=======

The first run on this layout failed on the pending list alone: the drop met
the limit, so the two rows ``rfe:ir:drop/VDD`` and ``rfe:ir:drop/VSS`` had
nothing left to cover, and sign-off asked for their removal. With the rows
removed and the pending list empty, the second run on the same layout ended:

::

   PASS  ir           2 of 2 items passed, 2417 s
   PASS  routing      6 of 6 items passed, 2648 s
   PASS  drc          3 of 3 items passed, 2754 s
   PASS  mutants      2 of 2 items passed, 2782 s
   ...
   SIGNOFF PASS rfe: 28 passed; not applicable: frozen, antenna, rebuilt,
          levels, faults, record

It took 51 minutes, with other work on the machine. ``runs/signoff.csv``
holds its figures.

Figures
=======

The figures of the run against r05 are given in the table below.

=============================== ======================= =======================
Figure                          r05                     r08
=============================== ======================= =======================
setup slack, func SS            +53.6 ps                +31.9 ps
hold slack, FF (func, shift)    +5.9 ps, +3.6 ps        +4.4 ps, +4.4 ps
hold slack, SS (func, shift)    -                       +27.4 ps, +15.7 ps
clock insertion, skew (SS)      378.6 ps; 51.7 ps       394.8 ps; 47.2 ps
port skew, clock slew           33.5 ps; 29.6 ps        25.6 ps; 26.4 ps
cells                           48,038 synth.; 56,535   47,995 synth.; 56,297
cell area, utilisation          9,093.8 um2; 48.0%      9,104.4 um2; 48.0%
wire length, vias               602,404 um; 715,224     595,408 um; 701,430
router violations, drc          0; 0                    0; 0 (65,267 stock
                                                        markers in 13 rules)
power (workload, TT)            182.8 mW                149.2 mW, of which
                                                        133.2 mW macros
static drop, VDD                9.15%                   1.18% (8.2 mV)
static drop, VSS                11.37%                  1.17% (8.2 mV)
coverage, mutants               100%, 99.3%; 90%, 95%   100%, 99.3%; 100%, 95%
bench figures                   23, 46 and 12           23, 46 and 12
=============================== ======================= =======================

Power and drop rest on the macros' typical views and the powers of the
plan, so they are estimates. The tag macros' view power fell from 5.84 mW
to 1.66 mW each with the clock gates; the data macros' stayed at 2.99 mW.

Timing
======

The five worst paths of each mode and corner, from sign-off's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), are given below.

::

   func SS setup   31.9 ps  u_split.stage2_comp        -> u_split.map_wdata[44]
                   35.9 ps  u_fill.rd_ptr[1]           -> g_bank[4].u_dbank.u_mem.u_high
                   37.4 ps  u_cmd.e1_q[89]             -> u_cmd.fp[5]
                   38.5 ps  u_cmd.e1_q[89]             -> u_cmd.fp[34]
                   39.3 ps  u_cmd.e1_q[89]             -> u_cmd.fp[3]
   func SS hold    27.4 ps  cmd_data[3]                -> u_cmd.in_q[3]
                   28.3 ps  spare_island39_flop0       -> u_tag.valid_q[392]
                   30.1 ps  u_xbar.xo_data[46]         -> u_out.part_lanes[46]
   func FF hold     4.4 ps  u_tag.c_lk[4]              -> u_tag.g_mem[4].u_tagmem.u_macro
                    4.5 ps  cmd_data[3]                -> u_cmd.in_q[3]
                    5.7 ps  cmd_data[104]              -> u_cmd.in_q[66]
                    6.1 ps  cmd_data[107]              -> u_cmd.in_q[69]
   func FF setup  267.7 ps  miss_ready                 -> u_mtrk.miss_valid
   shift SS setup  6.09 ns  scan_en                    -> u_out.g_entry[1].u_icg_entry.u_cell
   shift SS hold   15.7 ps  scan_in[0]                 -> g_bank[4].u_dbank.rd_data[73]
                   28.5 ps  scan_in[1]                 -> g_bank[5].u_dbank.rd_data[144]
   shift FF hold    4.4 ps  u_tag.c_lk[4]              -> u_tag.g_mem[4].u_tagmem.u_macro
                    5.0 ps  scan_in[0]                 -> g_bank[4].u_dbank.rd_data[73]
   shift FF setup  6.52 ns  scan_en                    -> u_out.g_entry[1].u_icg_entry.u_cell

What limits them:

- Setup at SS: the splitter's lane-map write (stage 2 to the map table), the
  fill buffer's read pointer to a data bank's macro pins, and the command front end's descriptor select into
  the footprint register. All are one-cycle paths within their units.
- Hold at FF: a tag macro's write data, whose write clock now passes the
  clock gate beside the macro and comes 17.7 ps after the flop that launches
  the data, against the 50 ps hold of the macro's view; the command
  inputs, whose minimum input delay is 0 ps at the mean clock arrival.
  Repair stops at its 2 ps margin after the detailed route.
- Shift: ``scan_en`` has 3.0 ns in and out against a 10 ns period, and the
  chain inputs meet their flops with the first hold buffers.

Own checks on this layout
=========================

- Layout checks on the final DEF (``scripts/check_layout.sh``): 6 passed, 0
  signal shapes and 0 of 6,792 M7 supply shapes on reserved tracks.
- Chain flush on the final netlist (``make scan-flush``): 11,426 of 11,426
  scan flops in 8 chains, lengths and inversions as stitched.
- Four-state reset check (``make xcheck``): pass, 429 cycles, 95 rows and 3
  acknowledgements after the second reset.

Not run
=======

This layout was built in a working folder whose stages had run before, not
from an empty ``build/``. Every stage was redone from synthesis for it,
since the RTL changed, but the release run from a clean checkout is still
to come.
