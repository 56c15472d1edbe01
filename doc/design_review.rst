=====================================
Reference fetch engine: design review
=====================================

.. design_review.rst : review findings, fixes and their tests

The plan was reviewed against the requirements by readers who did not write
it, each hunting one class of fault: ordinary operation (O), limits, errors
and mode changes (L), and budgets (B). A second review of the plan added two
cases (R2). Each finding, its fix and the test or run that covers it are
listed in the table below. The state names the run that last showed it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 26 22 10

   * - ID
     - Failing case
     - Class
     - Fix
     - Test or run
     - State
   * - DR-1
     - A row whose two tiles share a bank column lies in two sets of one tag
       macro, which has one read port (width 4000, x = 3984).
     - O, L
     - Such a row is looked up in two halves on consecutive cycles.
     - bench run ``wrap``; assertion of one read and one write per tag macro
       per cycle; figure ``luma16_shared_cycles``
     - open
   * - DR-2
     - The two slots of a shared-bank row never meet at the crossbar, and a
       row of the other parity can slip between them (width 1040, x = -19).
     - O
     - Slots issue back to back; the row register takes each slot's lanes by
       mask; one credit per row.
     - bench run ``wrap`` at widths 1040 and 1104; build at ``RFE_READS`` = 3
     - open
   * - DR-3
     - Back-to-back fill beats are lost behind a registered ready, or rows are
       released before the fourth line is written.
     - O
     - 4-beat buffer, ready from its free count; completion on the fourth
       bank write.
     - bench run ``cold``; assertion that a line is written before it is read
     - open
   * - DR-4
     - Acknowledgements take output FIFO places without a credit.
     - O, L
     - An acknowledgement is a row-queue entry issued on a credit.
     - bench run ``config``: 9 packets with ``row_ready`` low, then 23 rows
     - open
   * - DR-5
     - Case analysis on ``scan_en`` in both modes leaves gated flops untimed in
       ``shift``.
     - L, B
     - ``func`` holds ``scan_en`` at 0; ``shift`` leaves it free and timed.
     - sign-off ``shift`` hold at SS and FF; report of unclocked registers
     - open
   * - DR-6
     - ECO 1 cannot stall a row that has already issued.
     - L
     - Fill claims are registered one cycle ahead and issue treats a claimed
       bank as busy.
     - ECO 1 directed case; ECO 1 sign-off
     - open
   * - DR-7
     - Stale fill beats after a reset, and ready flops high during reset.
     - L
     - Reset clears the fabric's misses; beats for free entries are dropped;
       handshake flops take ``core_rst_n`` directly.
     - bench run ``reset``
     - open
   * - DR-8
     - A row evicts a tile that it reads itself (width 1040, x = -19).
     - O
     - A way is held from the compare of a row that hits or allocates it until
       its read issues.
     - bench run ``wrap``, directed case on lanes 6 to 21
     - open
   * - DR-9
     - The first-row count left out the data macro's read cycle.
     - B
     - Tags compared beside each macro, queue and FIFO bypassed: row at E11.
     - figure ``first_row_latency``
     - open
   * - DR-10
     - The floorplan's widths exceed the outline.
     - B
     - Tag macros in the north-east corner; centre channel free; east region
       about 90 um.
     - floorplan stage and its checks; global-route overflow
     - open
   * - DR-11
     - The sizing parameter was chosen from synthesis against a placed target.
     - B
     - Both values taken through placement; the one nearer 50,000 placed cells
       is kept.
     - placed counts in the run records
     - open
   * - R2-1
     - A slot reused for a new picture with the same geometry returns the old
       picture's cached tiles.
     - O
     - The specification requires a descriptor packet whenever a slot's
       picture changes; the packet clears the cache.
     - bench run ``slot_reuse``, with a picture number in the reference hash
     - open
   * - R2-2
     - In ECO 1 a fill can claim the bank of a row's second slot after the
       first slot has issued.
     - L
     - The second slot checks its banks' claims and waits; the row register
       keeps the first slot's lanes.
     - forced claim between two slots (ECO 1 directed case)
     - open
