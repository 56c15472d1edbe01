==========================================================
Reference fetch engine: data banks, crossbar and output
==========================================================

.. unit_data.rst : data banks, crossbar stages and output stage

The data path of the engine reads up to ``RFE_READS`` tile lines per cycle
from eight data banks, steers their samples to 32 output lanes and sends one
row per cycle on ``row_*``. It takes the edges E6 to E11 of the edge table in
the plan. Three units make it up: ``rfe_dbank`` (eight instances, beside the
macros), ``rfe_xbar`` (centre channel and east region) and ``rfe_out`` (east
region, beside the ``row_*`` pins).

1. Data bank
============

1.1 Memory
----------

Each bank is one ``rfe_datamem``: a 256x128 macro for bits 127:0 of a tile
line and a 256x32 macro for bits 159:128, on one address and one
chip-enable. The bank index is ``{tile_y[0], tile_x[1:0]}`` and the address
within the bank is ``{set[4:0], way, line[1:0]}``. The macros share one
read/write port, so a bank does one read or one write per cycle.

``ce_in`` is low in every cycle without a read or a write. The macro output
after such an edge is not valid, and no register takes it.

In the low-power revision (``RFE_LP``) both macros take their clock from
one gate, ``u_icg_mem``, whose enable is ``may_read | claim``. A macro then
sees an edge only where issue's head may read the bank or a fill beat has
claimed it. The assertion ``gate_open_on_ce`` holds ``ce_in`` inside the
enable at every edge.

1.2 Fill claim
--------------

A fill beat takes its bank only in a cycle that the next row does not use.
The claim is one register per bank, the single place where the arbitration is
decided::

    claim <= wr_req & ~next_use & ~claim

While ``claim`` is high, the macro writes ``wr_data`` at ``wr_addr`` at the
coming edge, and issue sends no read to the bank. ``claim`` is also the
write grant that the fill path sees; the fill path drops the request after
it, and the ``~claim`` term keeps one beat from being granted twice. ECO 1
adds "or the beat has waited four cycles" to this expression. The bank acts
as given in the table below in a cycle without reset.

=========== ======== ========== ======= ============================ =====================
``rd_en``   wr_req   next_use   claim   macro at the coming edge     claim after the edge
=========== ======== ========== ======= ============================ =====================
1           any      any        0       read ``rd_addr``             ``wr_req & ~next_use``
0           1        0          0       idle, ``ce_in`` low          1
0           1        1          0       idle, ``ce_in`` low          0
0           any      any        1       write ``wr_data``            0
1           any      any        1       not allowed (assertion)      -
0           0        any        0       idle, ``ce_in`` low          0
=========== ======== ========== ======= ============================ =====================

The assertion ``read_not_claimed`` holds that ``rd_en`` and ``claim`` are never
high together. Because the fill path's address and data are shared by all
banks and must stay stable through the claimed cycle, the fill path writes at
most one beat every two cycles.

1.3 Read
--------

Issue drives ``rd_en`` and ``rd_addr`` in the cycle before E6. The macro
returns the line 240 ps after E6 (typical view of 218 ps with a 10% derate,
an estimate). The bank's read register ``rd_data`` takes it at E7. Its clock
gate opens only in the cycle after a read (``rd_done``), so a result is used
in the cycle after its read and never held from the macro across a stall.
In the low-power revision the assertion ``read_after_edge`` holds that the
read register takes the output only after an edge with the gate open, ``ce``
high and ``we`` low.

2. Crossbar
===========

2.1 Stages
----------

The crossbar carries each issue slot from E6 to E9. The registers of each
stage are given in the table below.

====== ============================================== ===================== ==================
Edge   Registers                                      Clock                 Place
====== ============================================== ===================== ==================
E6     ``iss6`` (issue slot)                          ``core_clk``          centre channel
E7     ``valid7``, slot fields, ``bank7`` per port    ``core_clk``          beside read regs
E8     ``line8`` (``RFE_READS`` x 160 bits),          gated by ``valid7``   crossbar side
       ``lane8`` (32 lane selects), slot fields
E9     ``xo_data``, ``xo_mask``, ``xo_last``,         gated by ``valid8``   crossbar side
       ``xo_sb``
====== ============================================== ===================== ==================

The valid bits (``iss6.valid``, ``valid7``, ``valid8``, ``xo_valid``) are on
``core_clk`` with reset. The other registers carry data and have no reset.

- E7: the bank of each crossbar port is computed from the slot at E6 and
  registered per port, so that each select drives one port's 160
  multiplexers. With ``RFE_READS`` = 4, port p reads column p of the north
  (parity 0) or south (parity 1) row. With ``RFE_READS`` = 3, port p reads the
  column ``port_col[slot][p]`` of the command's lane map.
- E8: each port takes the read register of its bank (2:1 x 160 bits x 4, or
  8:1 x 160 bits x 3). The run from a read register to this stage is up to
  150 um and starts and ends on a register.
- E9: each lane takes one sample of one port (64:1 or 48:1 x 10 bits x 32).

2.2 Lane rules
--------------

Every lane follows its entry ``{zero, slot, port, offset}`` of the lane map,
as given in the table below.

======================== =============================== ==================
Lane select              ``xo_data`` lane                ``xo_mask`` bit
======================== =============================== ==================
``zero`` = 0             ``line8[port][offset]``         ``slot`` = issue slot
``zero`` = 1             0                               ``last_slot``
acknowledgement          0                               1
======================== =============================== ==================

An acknowledgement reads no bank. At E8 it turns every lane into a zero lane,
and being one slot, it leaves with all lanes zero and the mask all ones.
``xo_last`` is the slot's ``last_slot`` and ``xo_sb`` its sideband.

2.3 Lane map table
------------------

The table has ``MAP_ENTRIES`` = 4 entries, one for each command in flight.
The splitter writes entry ``map_widx`` with ``map_wdata`` when ``map_we`` is
high. Each entry holds 32 lane selects of 8 bits and, with ``RFE_READS`` = 3
only, the port columns of both slots. The entries are clock-gated groups.

- The table is read with the slot's ``map_idx``: the port columns from E6 on,
  the lane selects from E7 on. An entry must be written no later than the edge
  at which its command's first slot is issued (E6).
- ``map_free`` is a one-cycle pulse in the cycle after E8 of the last slot of a
  command's last row (``sb[2]`` = 1, not an acknowledgement). The entry may be
  written again from the edge that ends that cycle.

``idle`` is high when no valid bit of E6 to E9 is set.

2.4 Assertions
--------------

- ``ack_one_slot``: an acknowledgement is one slot, with ``last_slot`` high.
- ``second_slot_last``: a row's second slot is its last.

3. Output stage
===============

3.1 Row assembly
----------------

The row register holds the lanes of a row's first slot. A slot that is not
the last writes its masked lanes there. The last slot merges its masked lanes
with the row register and so completes the row on ``xo_last``. A one-slot row
has every lane masked and passes without the row register.

The plan issues the two slots of a row back to back. The output stage also
accepts idle cycles between them, because the row register holds the first
slot until the last arrives. No slot of another row may come between them
(assertion ``nothing_between_slots``).

3.2 FIFO and link
-----------------

A complete row goes to the link register if the FIFO is empty and the skid
register is free, else into the FIFO. The stores are given in the table
below.

==================== ============ ======================================================
Store                Rows         Control
==================== ============ ======================================================
link register        1            ``row_valid``, ``row_data``, ``row_sb``; loads when
                                  ``~row_valid | row_ready``
skid register        1            loads from the FIFO head or the bypass when empty
FIFO                 5            ``OUT_CREDITS`` - 2 entries, clock-gated, bypassed
                                  when empty
row register         part row     first slot of a two-slot row, not credited storage
==================== ============ ======================================================

The FIFO side sees only ``~skid_valid`` as its ready, which is a register.
``row_ready`` reaches only the link register's load, the skid valid bit and
the credit register, one gate level each. ``row_valid`` takes ``core_rst_n``
directly (``rst_port_n``): it is low after every edge that samples the reset
low and after the first edge that samples it high, while the registered reset
still acts.

``idle`` is high when the row register, the FIFO, the skid register and the
link register hold no row.

3.3 Credits
-----------

Issue spends one credit for each row or acknowledgement and starts with
``OUT_CREDITS``. ``rfe_out`` returns ``credit``, a one-cycle pulse from a
register, for each transfer on ``row_*``. The link register, the skid register
and the FIFO hold ``OUT_CREDITS`` complete rows together, beside the row being
assembled, so the FIFO is never written when full (assertion
``fifo_not_full``).

The credit loop sets ``OUT_CREDITS``, as given in the table below for a row
whose slot is decided in cycle n.

===================================================== ===========
Event                                                 Edge
===================================================== ===========
credit spent, slot registered at E6                   end of n
row in the link register (E10)                        end of n+4
transfer with ``row_ready`` high (E11)                end of n+5
``credit`` pulse                                      cycle n+6
issue's count includes it                             end of n+6
credit spent again                                    cycle n+7
===================================================== ===========

A credit returns seven cycles after it was spent, so ``OUT_CREDITS`` = 7
keeps one row per cycle with ``row_ready`` high. With 6, the stream run of the
unit bench gave 510 rows in 594 cycles (6 rows in 7 cycles).

4. Clock gates
==============

Every gated group uses ``rfe_icg``, which instantiates the kit's
``ICGx1_ASAP7_75t_R`` with ``SE`` = ``scan_en``. The groups of these units are
given in the table below.

=================== ============= =============================== =========
Group               Unit          Enable                          Gates
=================== ============= =============================== =========
bank read register  ``rfe_dbank`` read at the last edge           8
lane map entry      ``rfe_xbar``  ``map_we`` and entry index      4
E8 stage            ``rfe_xbar``  ``valid7``                      1
E9 stage            ``rfe_xbar``  ``valid8``                      1
FIFO entry          ``rfe_out``   push and write pointer          5
=================== ============= =============================== =========

The simulators cannot build the kit cell from the RTL alone. A model written
from the cell's Liberty function (``tb/unit/ICGx1_ASAP7_75t_R.sv``, a latch
open while the clock is low and an AND gate) is listed with every bench.
Synthesis keeps the instantiated cell, so the netlist holds the kit cell.

5. Verification
===============

5.1 Unit bench
--------------

``tb/unit/rfe_data_tb.sv`` drives the eight banks, the crossbar and the
output stage in place of issue, the fill path and the splitter. It keeps a
shadow of every bank and a model of issue with its credit count, and checks:

- every lane, the mask, ``xo_last`` and ``xo_sb`` of every slot at E9;
- every lane and ``row_sb`` of every row on ``row_*``, in order;
- the claim of every bank after every edge;
- ``map_free`` exactly three cycles after a command's last slot;
- second slots issued at once or after idle cycles;
- the credit count, never above ``OUT_CREDITS`` and full after the run;
- both ``idle`` outputs in every cycle.

Failures name the command, the row and the lane. The runs of
``tools/unit_data.sh`` are given in the table below. Each passed in the
two-state and the four-state simulator at ``RFE_READS`` = 4 and 3, with
``OUT_CREDITS`` = 7. CI runs the script at the committed ``RFE_READS``
(``make unit-data``).

================== =========================================================== ========================
Run                Traffic                                                     Result (RFE_READS = 4)
================== =========================================================== ========================
random, seed 1, 2  fills, two-slot rows, acknowledgements, ``row_ready`` 70%   all rows and lanes match
stream             one-slot rows of 23, no fills, ``row_ready`` high           1 row per cycle; issue to
                                                                               transfer 5 cycles
backpressure       ``row_ready`` low 60 cycles in 120                          7 rows held; FIFO never
                                                                               written full
reset              random traffic, up to 3 resets of 2 to 5 cycles             ``row_valid`` low in reset;
                                                                               traffic in the first cycle
                                                                               after it
================== =========================================================== ========================

5.2 Unit synthesis
------------------

``tools/synth_unit.tcl`` builds one unit at the SS corner (0.63 V, 100 C),
RVT and LVT, 943 ps with 28 ps of setup uncertainty. Unit inputs are timed
from a register in the next unit, issue's outputs at 550 ps and ``row_ready``
at its 380 ps budget. The slack is synthesis's own layout estimate, which
leaves out the 150 um runs from the banks. The results are given in the table
below.

==================== ============ =========== =========== ================================
Unit                 Cells        Registers   Slack (ps)  Latest path
==================== ============ =========== =========== ================================
``rfe_xbar``, 4      17,382       2,367       +178        ``lane8`` to ``xo_data`` (E9)
``rfe_xbar``, 3      14,193       2,252       +228        ``lane8`` to ``xo_data`` (E9)
``rfe_out``          6,176        2,686       +114        ``rd_ptr`` to ``row_data``
``rfe_dbank``        340          162         +328        ``rd_addr`` to the macro address
==================== ============ =========== =========== ================================

6. Open items
=============

- The slacks above are unit estimates. The bank-to-crossbar runs are timed
  only after placement.
- The macro clock-to-output of 240 ps rests on the typical view of the macros
  and is an estimate.
- The fill path writes at most one beat every two cycles.
- At ``RFE_READS`` = 4 the port columns of ``map_wdata`` are not read, which
  lint reports as unused bits.
