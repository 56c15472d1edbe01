=====================================
Reference fetch engine: design review
=====================================

.. design_review.rst : review findings, fixes and their tests

The plan was reviewed against the requirements by readers who did not write
it, each hunting one class of fault: ordinary operation (O), limits, errors
and mode changes (L), and budgets (B). A second review of the plan added two
cases (R2), and the protocol model check three more (M). The clock gates put
on the tag macros after RTL freeze (plan, section 6) had one review of their
own (R3), by a reader given the requirements, the plan and the change. The
1.2 GHz grade ``rfe-1200`` had one reading for budgets, limits and mode
changes (SG), with M for a major and m for a minor finding. The low-power
revision ``rfe-lp`` had one reading of its plan across operation, mode
changes and budgets (LP), and one reading of its RTL change against the
specification by a reader who had no part in it (LR). The compact
derivative ``rfe-compact`` had one reading of its plan for budgets and
geometry (CD-1, CD-2), and one reading of its specification section, with
the first floorplan's reports and picture, by a reader who had no part in
it (CD-3 to CD-9); its whole sign-off of run r27 found one more (CD-10). Each finding,
its fix and the test or run that covers it are listed in the table below. The state names the run that last showed it (runs are listed under
runs/).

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
     - pass: ``wrap`` run and the figure (46) in sign-off run r05
   * - DR-2
     - The two slots of a shared-bank row never meet at the crossbar, and a
       row of the other parity can slip between them (width 1040, x = -19).
     - O
     - Slots issue back to back; the row register takes each slot's lanes by
       mask; one credit per row.
     - bench run ``wrap`` at widths 1040 and 1104; build at ``RFE_READS`` = 3
     - pass: ``wrap`` run at ``RFE_READS`` = 3 (r05) and at 4 (bench build of a package copy)
   * - DR-3
     - Back-to-back fill beats are lost behind a registered ready, or rows are
       released before the fourth line is written.
     - O
     - 4-beat buffer, ready from its free count; completion on the fourth
       bank write.
     - bench run ``cold``; assertion that a line is written before it is read
     - pass: ``cold`` run, assertion ``a_beat_once`` (r05)
   * - DR-4
     - Acknowledgements take output FIFO places without a credit.
     - O, L
     - An acknowledgement is a row-queue entry issued on a credit.
     - bench run ``config``: 9 packets with ``row_ready`` low, then 23 rows
     - pass: ``config`` run (r05)
   * - DR-5
     - Case analysis on ``scan_en`` in both modes leaves gated flops untimed in
       ``shift``.
     - L, B
     - ``func`` holds ``scan_en`` at 0; ``shift`` leaves it free and timed.
     - sign-off ``shift`` hold at SS and FF; report of unclocked registers
     - pass: unclocked-register reports empty in both modes; ``shift`` hold at SS and FF in r05; chain flush on the final netlist
   * - DR-6
     - ECO 1 cannot stall a row that has already issued.
     - L
     - Fill claims are registered one cycle ahead and issue treats a claimed
       bank as busy.
     - ECO 1 directed case; ECO 1 sign-off
     - open: base hooks built and unit test ``eco_claim`` passes; ECO 1 not yet made
   * - DR-7
     - Stale fill beats after a reset, and ready flops high during reset.
     - L
     - Reset clears the fabric's misses; beats for free entries are dropped;
       handshake flops take ``core_rst_n`` directly.
     - bench run ``reset``
     - pass: ``reset`` run with the stale-beat case (r05)
   * - DR-8
     - A row evicts a tile that it reads itself (width 1040, x = -19).
     - O
     - A way is held from the compare of a row that hits or allocates it until
       its read issues.
     - bench run ``wrap``, directed case on lanes 6 to 21
     - pass: ``wrap`` run directed case; unit test ``dr8`` (r05)
   * - DR-9
     - The first-row count left out the data macro's read cycle.
     - B
     - Tags compared beside each macro, queue and FIFO bypassed: row at E11.
     - figure ``first_row_latency``
     - pass: ``first_row_latency`` 12 (r05)
   * - DR-10
     - The floorplan's widths exceed the outline.
     - B
     - Tag macros in the north-east corner; centre channel free; east region
       about 90 um.
     - floorplan stage and its checks; global-route overflow
     - pass: floorplan checks; 0 overflow edges (r03); longest bank read run 59 um (r01)
   * - DR-11
     - The sizing parameter was chosen from synthesis against a placed target.
     - B
     - Both values taken through placement; the one nearer 50,000 placed cells
       is kept.
     - placed counts in the run records
     - closed: ``RFE_READS`` = 3, 55,631 against 59,386 cells (r02)
   * - R2-1
     - A slot reused for a new picture with the same geometry returns the old
       picture's cached tiles.
     - O
     - The specification requires a descriptor packet whenever a slot's
       picture changes; the packet clears the cache.
     - bench run ``slot_reuse``, with a picture number in the reference hash
     - pass: ``slot_reuse`` run (r05)
   * - R2-2
     - In ECO 1 a fill can claim the bank of a row's second slot after the
       first slot has issued.
     - L
     - The second slot checks its banks' claims and waits; the row register
       keeps the first slot's lanes.
     - forced claim between two slots (ECO 1 directed case)
     - base handled: unit test ``eco_claim`` passes; ECO 1 case open until ECO 1
   * - M-1
     - Protocol model: a beat held on the fill link through a reset lands on an
       entry that a new miss has taken.
     - L
     - ``fill_ready`` rises with ``cmd_ready``; a beat is checked against the
       tracker in the cycle after it is accepted.
     - bench run ``reset``, case ``reset_stale_beat``
     - pass (r05)
   * - M-2
     - Protocol model: next use taken from a head row that waits on its own
       fill blocks every claim, and the fill link deadlocks.
     - O
     - Next use counts only a slot that can issue in the next cycle.
     - bench run ``cold``, case ``fill_claim_waiting_head``
     - pass (r05)
   * - M-3
     - Protocol model: a tag write to one way hides the whole set, and a tile
       resident in the other way is fetched into a second way.
     - O
     - Only the written way is untrusted.
     - bench run ``wrap``, case ``tag_write_other_way``: a miss of a tile
       held in the way that was not written, or a second miss of a tile,
       fails the run
     - pass (r06); the check kills sign-off mutant 3 of r05
   * - R3-1
     - The gates leave a tag macro's read clock open on every cycle that a
       row of one tile row reads its four tag macros, so the view still
       charges up to 2.85 mW a macro against the plan's 1 mW.
     - B
     - No change to the gates. The grid over the tag cluster meets 3% with
       free-running clocks as well (run r07, grid trial); the gates add
       margin.
     - sign-off ``ir`` with the workload's activity
     - see runs/README.rst, run r08
   * - R3-2
     - A gate's enable is checked at the gate's clock pin, one gate delay
       before the macro's, with up to 88 ps of setup (ICGx4, SS). The data
       banks' ``ce`` ends the issue loop, and the tag macros' ``ren`` and
       ``wen`` end in the tracker's stall.
     - B
     - Data-bank gates withdrawn (their enable check missed by 48 ps after
       the tree, run r07). Tag gates take early supersets from registers:
       ``lk_ren | b_ren`` and stage C's valid bit and column use.
     - assertions ``a_read_gated`` and ``a_write_gated``, seen to fail with
       the write gate's parity inverted (unit bench ``random``); sign-off
       ``slack``
     - pass: top bench and unit benches with the gates
   * - R3-3
     - The macro clock taps were set for a BUFx12; an ICGx4 takes about
       100 ps at 46 fF at SS, so the macros would be clocked late and their
       inputs need more hold.
     - B
     - Each gate moves beside its pin, is sized to ICGx4 and takes its clock
       three levels above the nearest leaf buffer.
     - cts report: macro clock arrival against the flops' mean
     - see runs/README.rst, run r08
   * - R3-4
     - A gated macro holds its output over idle cycles instead of going
       unknown, so the four-state runs no longer show a compare on a stale
       read (stage B after a stall without its read again).
     - O
     - Assertion that stage B compares only on a read of its own set at the
       last edge.
     - ``a_read_last_edge`` in ``rfe_tag``, seen to fail with the read again
       on a stall removed (unit bench ``random``)
     - pass: top bench and unit benches
   * - R3-5
     - The plan and the back end's unit section did not mention the macro
       gates.
     - O
     - Plan sections 6 and 10 and the back end's section 1.4 and assertion
       table describe them.
     - reading
     - closed
   * - SG-1
     - A grade with a shorter tree (below 300 ps at SS, base 396 ps) was
       said to drop into a top balanced to the base: the grade would capture
       about 96 ps early, taking ``miss_ready`` from about +22 ps to -74 ps,
       and every output would lose about 50 ps of hold at FF. Sign-off
       cannot see it, since budgets count from the block's own mean arrival.
     - B
     - No insertion target. The grade is pin-compatible (outline, pins,
       abstract); its insertion is reported in its views and integration
       notes, and a top balances to the grade's views.
     - integration notes, section 9: insertion and skew at SS and FF beside
       the base's; the grade's Liberty views carry the tree's paths
     - closed: insertion 371.9 ps at SS and 196.4 ps at FF against the base's 396.3 ps and 206.0 ps, in the integration notes (run r16)
   * - SG-2
     - The stage budget at 833 ps left out OCV and the scan flops' clock to
       output and setup (about 130 ps at SS, RVT), and the west-edge inputs
       were missing from the long paths.
     - M
     - Budgets restated with OCV and the kit's flop figures (about 635 ps of
       logic and wire per stage); the west-edge inputs listed; their
       registers stay at the west edge.
     - placement trial: worst paths by endpoint class, ports included
       (``make rfe-1200-place-trial``)
     - pass: run r15 lists each class; west-edge inputs +62 ps placed, fill inputs +46 ps at sign-off (r16)
   * - SG-3
     - The fill write path of r08 ends at bank 4, the nearest bank pair, so
       it is no wire-length limit; moving the fill buffer east would lengthen
       it by about 105 um (about -74 ps at 833 ps).
     - M
     - The fill buffer stays at the west edge; paths are split into cells,
       wires and hold pads before means are chosen.
     - placement trial: split of each worst path (``place_trial_paths.rpt``)
     - pass: worst path of r16 is this one, 565 ps of cells, 41 ps of wire, no pad, +12.5 ps at SS; fill buffer at the west edge
   * - SG-4
     - A hold pad at a macro pin lies in series with every setup path into
       that pin; 10 ps more hold margin at FF costs about 17 ps at SS. The
       -42 ps exit, judged before the tree, sees no pads.
     - M
     - The exit figure includes a trial hold repair; 10 ps of hold at every
       port for a top that times the block flat (the grade's minimum port
       delays are -10 ps); other margins chosen with their setup cost.
     - placement trial with a trial hold repair; sign-off ``slack`` with the
       grade's constraints (hold at FF by endpoint class in the run record)
     - pass: trial repair of r15 (161 pads, -34.3 ps placed); port hold +4.1 ps at FF beyond the 10 ps margin (r16)
   * - SG-5
     - The limits held area and aspect but not the outline or the pins: a
       250.0 x 200.0 um die passes both and moves every north and east pin,
       and the pin placer may reorder pins within an edge.
     - m
     - Die width and height locked as goals; the grade's floorplan copies
       every pin from the base's final DEF; a ``[frozen]`` table keeps
       ports, pins, pin order and outline against it.
     - sign-off ``frozen`` and ``goals`` of ``rfe-1200``; the LEF pin
       comparison of ``make views`` (seen to fail on a pin moved by one
       track)
     - pass: ``frozen`` 4 of 4 and ``goals`` 10 of 10 (r16); 706 LEF pins equal the base's
   * - LP-1
     - The worst macro path of r08 (fill read pointer to bank 4, +35.9 ps
       at SS) ends behind a bank gate. Built as the tag gates are, the
       gated clock comes up to 30 ps early at SS; the unshared ICG stage
       takes about 5 ps more of OCV; a late gated clock at FF adds hold
       pads in series with setup. Together about -29 ps, unseen at
       placement with ideal clocks.
     - M
     - Each bank gate's tap and size are chosen from the timed tree at SS
       and FF, with its macro pins near the flops' mean at both corners
       (``scripts/data_gate_taps.tcl``); banks 4 and 5 are checked after
       the tree, before routing.
     - tree stage report: latency at the eight gate outputs and macro pins
       beside the flops' mean, worst setup at SS and hold at FF into each
       bank; sign-off ``slack`` of ``rfe-lp``
     - pass: gates within 7.5 ps of the mean after the tree, banks 4 and 5
       +39.4 and +43.1 ps at SS; sign-off setup +60.3 ps (r21). After
       routing the macro pins lie up to 13.4 ps before the mean at SS, more
       than the plan's 5 ps
   * - LP-2
     - The power target rested on a bank's ``ce`` taken as high on a third
       of the cycles; it is high on about 15%, so a 130 mW bound would pass
       an enable open on 58% of cycles.
     - m
     - Goal of 125 mW; the fill term is the registered claim; the edge
       count of the workload is made per bank.
     - ``make rfe-lp-edges`` (run r18); sign-off goal ``power_mw`` of
       ``rfe-lp``
     - pass: 12.4% of bank-cycles gated against 12.4% with ``ce`` high
       (r18); ``power_mw`` 109.1 mW against the goal of 125 mW (r21)
   * - LR-1
     - The queue head's term, counted while any bank was claimed, never let
       a read through: a waiting head's wait ends with its fill's last
       beat, whose claim is on the head's own bank, so it cannot issue in
       that cycle. The term opened the gates on 5,250 waiting cycles, 16.1%
       of bank-cycles against 12.8% without it.
     - M
     - Term removed; the property it relied on is an assertion.
     - ``a_wait_no_go`` on all 12 bench runs; the mutant ``go_claim`` fails
       12 of 12 runs on it (r18)
     - closed (r18)
   * - LR-2
     - The credits were left out of the enable, though they are flops: with
       ``row_ready`` low a ready first slot kept its banks clocked on every
       cycle (4.24 times the ``ce`` edges in the backpressure run).
     - m
     - The queue head and stage C terms require a second slot or a free
       credit (``credit_ok``, a register compare).
     - edge count (r18)
     - closed: 1.00 times the ``ce`` edges in the workload (r18)
   * - LR-3
     - ``read_after_edge`` follows from the other assertions, and none of
       them looks at the gated clock itself: a dropped edge between two
       reads of one line would go unseen by the data check.
     - m
     - The edge counter bound into each bank counts every edge with ``ce``
       high that the gated clock did not pass, and the count fails on any.
     - ``make rfe-lp-edges``; seen to fail on the ``claim`` mutant run
       without assertions (r18)
     - closed (r18); no directed case of two reads of one line was added
   * - LR-4
     - The patches of ECO 1 and its metal-only revision apply to the new
       ``rfe_dbank.sv`` only with a fuzz of 2, and ``eco/apply.sh`` accepts
       fuzz without a word.
     - m
     - ``eco/apply.sh`` fails on a hunk that needs an offset or fuzz, and
       ``eco/eco1.patch`` was made again from its patched copy, so that it
       applies exactly; ``rtl/`` and ``tb/`` of every patched copy equal
       release run r22's byte for byte.
     - ``make layout-check-cases`` rejects both patch cases under
       ``tests/cases/``; the ECO netlists are compared with run r17's by
       their sums in the next release run
     - closed
   * - LR-5
     - The bank gate's latch has no reset: the enable and the 16 data
       macro clocks are unknown for the first two edges of a power-up
       reset in a four-state run, and the gates follow ``scan_en``.
     - m
     - Harmless, since the valid bits are cleared under reset, as in the
       base where these clocks run free; stated in the integration notes.
     - four-state reset check of ``rfe-lp``
     - open: note for a top
   * - CD-1
     - The plan took the base's east region as holding a third of the
       standard cells; it holds 72%. At 43,500 um2 with a 15 um west strip
       the east region was 49.9 um wide, 71% used where the base's is at
       46%, over the base's tightest gcells.
     - M
     - Area ceiling 45,000 um2, west strip 6 um with the west pins at the
       centre channel's mouth, east region 67.52 um at 51.2%; region
       budgets from the base's placement by unit in the first floorplan's
       report.
     - ``scripts/region_budget.py`` in ``make rfe-compact-floorplan`` and
       ``rfe-compact-place-trial``; usage map after the tree (r25)
     - closed: 0 edges over, fullest gcell 82.7% (r25)
   * - CD-2
     - The requirements fix a 1.25:1 outline at 46%, which at the base's
       height gives the base's width back; the derivative's limits dropped
       the ratio without saying so.
     - M
     - The 1.25:1 outline stays the base's and its variants'; the
       derivative is a product with its own slot (die height and area in
       its limits), stated in specification section 18.
     - sign-off goals ``die_height_um`` and ``die_area_um2``; the outline
       check with ``OUTLINE=compact``, seen to reject the base's die
       (``layout_outline_base_as_compact``)
     - closed: outline check (r25), sign-off goals 6 of 6 (r27)
   * - CD-3
     - The section gave no clock tree, while the plan asks for the base's
       skew gap to be explained and addressed and for the insertion at SS
       to stay at or below the base's. With the base's tree stage the
       derivative took 408.0 ps at SS against the base's 396.3 ps (finish
       stage reports) and 54.4 ps of skew.
     - M
     - Macro clock buffers and tag gates are sinks of the tree, placed
       beside their pins before it is built (run r23's cause), with a
       BUFx16f root and trunk; section 18.6 gives the tree.
     - tree trials and finish stage of r26; sign-off ``clocks`` of
       ``rfe-compact``
     - closed: 342.2 ps and 30.4 ps at SS, finish stage (r26)
   * - CD-4
     - The region table copied the base's use into the derivative's
       column and said the centre channel keeps its load; the placement
       put 47.9% of the channel's room there, against 41.6%, with issue's
       and the crossbar's cells in the bank rows' pair channels.
     - m
     - The placed use per region is reported beside the plan and given in
       section 18.2; the density of 0.60 is kept, since the trial passed
       with 112 ps and the map shows no edge over.
     - ``region_placed.rpt`` of ``make rfe-compact-place-trial`` (r25)
     - closed (r25)
   * - CD-5
     - The north pins' window lies over tag lookup, not over the front
       end, which stands under the tag cluster: 73.9 um from a
       ``cmd_data`` pin to its input register (median), against the
       base's 69.9 um.
     - m
     - No change. The tags at the east region's west end put the window
       over the front end (57.5 um) but moved ``core_clk`` 39 um east and
       the tree's insertion at SS from 414.8 to 472.9 ps, over the base's.
       The north inputs keep +208.9 ps at placement; section 18.3 says
       where the window lies.
     - placement trials of r25
     - closed, no fix
   * - CD-6
     - The miss queue's last stage was not at the west mouth: its 48
       registers lay from 2.8 to 155.7 um east, median 93.3 um.
     - m
     - An inclusive placement region holds ``u_mtrk.miss_data``,
       ``miss_valid`` and ``miss_xfer_q`` at the channel's west mouth.
     - floorplan report (50 registers held) and the trial's tracker paths,
       +221.7 ps against +131.5 ps (r25)
     - closed (r25)
   * - CD-7
     - The outline's width was said to be the largest whole number of sites
       under the ceiling, but 4,061 sites (44,999.1 um2) also fit.
     - m
     - The width is the largest multiple of 0.108 um (two sites, three M1
       tracks) under the ceiling, so that the core keeps the M1 track grid
       as the base's does; section 18.1 says so.
     - floorplan report (r25)
     - closed
   * - CD-8
     - South pins scaled from the base's places: ``scan_in[0]`` came to
       4.38 um from the corner, inside the 5 um that the base's pin placer
       keeps, and the text took the eighths for the chains' own spans.
     - m
     - Scaled places are held 5 um from each corner; section 18.4 gives
       them as the base's eighths, scaled.
     - floorplan of r25 (``scan_in[0]`` at 5.0 um)
     - closed (r25)
   * - CD-9
     - Region room counted overlapping macro halos twice: 12,296 um2 of
       room in the east region, 51.8% used, against 12,440 um2 and 51.2%.
     - m
     - The room is the region less the union of the halos.
     - ``region_budget.rpt`` (r25)
     - closed (r25)
   * - CD-10
     - In the narrower outline the M7 straps, every 5.76 um, crossed the
       6.08 um column of tag macros 1 and 5 only at its edges (0.04 um
       outside, 0.36 um inside), so the two macros had no M6 to M7 VDD
       via, and the static drop on VDD was 11.62% (81.4 mV).
     - M
     - The derivative's M7 straps move 48 tracks (3.072 um) east, on the
       free tracks, so each tag column's VDD strap lies 1.80 to 3.88 um
       inside it, as in the base. Moving the cluster 3.036 um west instead
       left a 2 um channel at the east edge, where the grid put an M7 pair
       on reserved tracks.
     - the floorplan's count of M6 to M7 vias per tag macro and supply,
       which stops a floorplan with a macro without one (seen to stop on
       r27's floorplan); sign-off ``ir``
     - closed: drop 1.18% on VDD, 1.19% on VSS (r28)
