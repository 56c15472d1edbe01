// -----------------------------------------------------------------------------
// rfe_back_tb.sv : unit bench of tag lookup, tracker, issue and fill
// -----------------------------------------------------------------------------

// The bench stands in for the splitter, the data banks, the output credits and
// the memory fabric. Every bank write and every row read is checked against a
// signature of the tile line that the lookup named, and against a shadow of
// the tag macros, so that a row reading an evicted or unwritten way fails.
// Plusargs: +test=NAME (random, zero, stream, dr8, reset, full, eco_claim),
// +seed=N.
module rfe_back_tb;
  import rfe_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANK_W     = $clog2(BANKS);
  localparam int WATCHDOG   = 4000;
  localparam int MAX_ERRORS = 10;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Asserted from time 0, so that no assertion fires on a random start
  // before the first edge has registered rst_n.
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // ---------------------------------------------------------------------------
  // Design: the four units wired as in the top
  // ---------------------------------------------------------------------------

  logic                               lk_valid;
  logic                               lk_ready;
  lookup_t                            lk;
  logic                               cache_inval;
  logic                               fill_valid;
  logic                               fill_ready;
  logic [TRK_W-1:0]                   fill_id;
  logic [1:0]                         fill_beat;
  logic [LINE_W-1:0]                  fill_data;
  logic                               miss_valid;
  logic                               miss_ready;
  logic [MISS_W-1:0]                  miss_data;
  logic [BANKS-1:0]                   bank_rd_en;
  logic [BANKS-1:0][DADDR_W-1:0]      bank_rd_addr;
  logic [BANKS-1:0]                   bank_next_use;
  issue_t                             iss;
  logic [BANKS-1:0]                   bank_wr_req;
  logic [DADDR_W-1:0]                 bank_wr_addr;
  logic [LINE_W-1:0]                  bank_wr_data;
  logic [BANKS-1:0]                   bank_claim;
  logic                               out_credit;

  logic                               cmp_valid;
  lookup_t                            cmp_lk;
  logic [BANK_COLS-1:0]               cmp_hit;
  logic [BANK_COLS-1:0]               cmp_hit_way;
  logic [BANK_COLS-1:0][WAYS-1:0]     cmp_way_valid;
  logic [BANK_COLS-1:0]               cmp_repl;
  logic                               trk_stall;
  logic [BANK_COLS-1:0]               trk_alloc_req;
  logic [BANK_COLS-1:0]               trk_way;
  logic [BANK_COLS-1:0]               trk_alloc_way;
  logic                               trk_ready;
  logic [BANK_COLS-1:0][SET_W-1:0]    trk_set;
  logic                               trk_enter;
  logic [TRK_ENTRIES-1:0]             trk_wait;
  logic                               rq_full;
  logic [BANK_COLS-1:0][WAYS-1:0]     rq_held;
  logic [TRK_ENTRIES-1:0]             cpl_now;
  logic                               cpl_valid;
  logic [BANK_W-1:0]                  cpl_bank;
  logic [SET_W-1:0]                   cpl_set;
  logic                               cpl_way;
  logic [TRK_W-1:0]                   fq_id;
  logic                               fq_live;
  logic [BANK_W-1:0]                  fq_bank;
  logic [SET_W-1:0]                   fq_set;
  logic                               fq_way;
  logic                               fw_fire;
  logic [TRK_W-1:0]                   fw_id;
  logic [1:0]                         fw_beat;
  logic                               tag_idle;
  logic                               mtrk_idle;
  logic                               issue_idle;
  logic                               fill_idle;
  logic                               back_idle;

  assign back_idle = tag_idle & mtrk_idle & issue_idle & fill_idle;

  rfe_tag u_tag (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .lk_valid     (lk_valid),
    .lk_ready     (lk_ready),
    .lk           (lk),
    .cache_inval  (cache_inval),
    .c_valid      (cmp_valid),
    .c_lk         (cmp_lk),
    .c_hit        (cmp_hit),
    .c_hit_way    (cmp_hit_way),
    .c_way_valid  (cmp_way_valid),
    .c_repl       (cmp_repl),
    .stall        (trk_stall),
    .alloc_req    (trk_alloc_req),
    .alloc_way    (trk_alloc_way),
    .col_way      (trk_way),
    .cpl_valid    (cpl_valid),
    .cpl_bank     (cpl_bank),
    .cpl_set      (cpl_set),
    .cpl_way      (cpl_way),
    .idle         (tag_idle)
  );

  rfe_mtrk u_mtrk (
    .clk          (clk),
    .rst          (rst),
    .rst_port_n   (rst_n),
    .c_valid      (cmp_valid),
    .c_slot       (cmp_lk.slot),
    .c_comp       (cmp_lk.comp),
    .c_tile_y     (cmp_lk.tile_y),
    .c_cols       (cmp_lk.col_valid),
    .c_tile_x     (cmp_lk.tile_x),
    .c_hit        (cmp_hit),
    .c_hit_way    (cmp_hit_way),
    .c_way_valid  (cmp_way_valid),
    .c_repl       (cmp_repl),
    .q_full       (rq_full),
    .q_held       (rq_held),
    .stall        (trk_stall),
    .alloc_req    (trk_alloc_req),
    .col_way      (trk_way),
    .alloc_way    (trk_alloc_way),
    .col_set      (trk_set),
    .ns_valid     (trk_enter),
    .ns_ready     (trk_ready),
    .ns_wait      (trk_wait),
    .cpl_now      (cpl_now),
    .cpl_valid    (cpl_valid),
    .cpl_bank     (cpl_bank),
    .cpl_set      (cpl_set),
    .cpl_way      (cpl_way),
    .qry_id       (fq_id),
    .qry_live     (fq_live),
    .qry_bank     (fq_bank),
    .qry_set      (fq_set),
    .qry_way      (fq_way),
    .wr_fire      (fw_fire),
    .wr_id        (fw_id),
    .wr_beat      (fw_beat),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_data    (miss_data),
    .idle         (mtrk_idle)
  );

  rfe_issue u_issue (
    .clk           (clk),
    .rst           (rst),
    .c_valid       (cmp_valid),
    .ns_ready      (trk_ready),
    .ns_valid      (trk_enter),
    .ns_ack        (cmp_lk.ack),
    .ns_sb         (cmp_lk.sb),
    .ns_map_idx    (cmp_lk.map_idx),
    .ns_slot       (cmp_lk.half),
    .ns_last_slot  (cmp_lk.last_half),
    .ns_parity     (cmp_lk.tile_y[0]),
    .ns_line       (cmp_lk.line),
    .ns_cols       (cmp_lk.col_valid),
    .ns_set        (trk_set),
    .ns_way        (trk_way),
    .ns_wait       (trk_wait),
    .cpl_now       (cpl_now),
    .q_full        (rq_full),
    .q_held        (rq_held),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .bank_next_use (bank_next_use),
    .bank_claim    (bank_claim),
    .iss           (iss),
    .out_credit    (out_credit),
    .idle          (issue_idle)
  );

  rfe_fill u_fill (
    .clk          (clk),
    .rst          (rst),
    .rst_port_n   (rst_n),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_id      (fill_id),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .qry_id       (fq_id),
    .qry_live     (fq_live),
    .qry_bank     (fq_bank),
    .qry_set      (fq_set),
    .qry_way      (fq_way),
    .bank_wr_req  (bank_wr_req),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data),
    .bank_claim   (bank_claim),
    .wr_fire      (fw_fire),
    .wr_id        (fw_id),
    .wr_beat      (fw_beat),
    .idle         (fill_idle)
  );

  // ---------------------------------------------------------------------------
  // Test settings
  // ---------------------------------------------------------------------------

  string       test_name;
  int unsigned seed;
  int          errors = 0;

  // fabric: latency range of a beat after its miss, chance (of 16) per cycle
  int          fab_lat_max;
  int          fab_miss_ready;
  int          fab_fill_offer;
  int          credit_rate;
  int          lookup_gap;

  task automatic fail(input string msg);
    errors++;
    $display("FAIL %0t %s", $time, msg);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tile signatures
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]           slot;
    logic                 comp;
    logic [TILE_X_W-1:0]  tile_x;
    logic [TILE_Y_W-1:0]  tile_y;
  } tile_t;

  function automatic logic [31:0] line_sig(input tile_t t, input logic [1:0] line);
    logic [31:0] h;
    h = {t, line, 6'h15} ^ 32'h9e37_79b9;
    h = h * 32'h85eb_ca6b;
    h = h ^ (h >> 13);
    h = h * 32'hc2b2_ae35;
    return h ^ (h >> 16);
  endfunction

  function automatic tile_t tile_of(input lookup_t l, input int c);
    tile_t t;
    t.slot   = l.slot;
    t.comp   = l.comp;
    t.tile_x = l.tile_x[c];
    t.tile_y = l.tile_y;
    return t;
  endfunction

  function automatic string tile_str(input tile_t t);
    return $sformatf("tile(slot %0d comp %0d x %0d y %0d)", t.slot, t.comp, t.tile_x, t.tile_y);
  endfunction

  // ---------------------------------------------------------------------------
  // Lookup source (stands in for the splitter)
  // ---------------------------------------------------------------------------

  typedef struct {
    lookup_t l;
    int      cmd;
    int      row;
  } item_t;

  item_t gen_q[$];
  item_t exp_q[$];
  int    n_cmd = 0;

  function automatic string where(input item_t it);
    return $sformatf("command %0d row %0d half %0d", it.cmd, it.row, it.l.half);
  endfunction

  // One row of a command: tiles go to half 0 unless their bank column is taken.
  function automatic void add_row(input int cmd, input int row, input logic [2:0] slot,
                                  input logic comp, input int ty, input int line,
                                  input int tx_list[$]);
    lookup_t h0;
    lookup_t h1;
    logic    two;
    item_t   it;
    h0 = '0;
    h0.sb      = {cmd[7:0], row[4:0], 3'b000};
    h0.map_idx = cmd[1:0];
    h0.slot    = slot;
    h0.comp    = comp;
    h0.tile_y  = TILE_Y_W'(ty);
    h0.line    = line[1:0];
    h1 = h0;
    h1.half = 1'b1;
    two = 1'b0;
    foreach (tx_list[i]) begin
      int c;
      c = tx_list[i] % BANK_COLS;
      if (!h0.col_valid[c]) begin
        h0.col_valid[c] = 1'b1;
        h0.tile_x[c]    = TILE_X_W'(tx_list[i]);
      end else begin
        h1.col_valid[c] = 1'b1;
        h1.tile_x[c]    = TILE_X_W'(tx_list[i]);
        two = 1'b1;
      end
    end
    h0.last_half = ~two;
    h1.last_half = 1'b1;
    it.cmd = cmd;
    it.row = row;
    it.l   = h0;
    gen_q.push_back(it);
    if (two) begin
      it.l = h1;
      gen_q.push_back(it);
    end
  endfunction

  function automatic void add_cmd(input logic [2:0] slot, input logic comp,
                                  input int y0, input int nrows, input int tx_list[$]);
    for (int r = 0; r < nrows; r++) begin
      add_row(n_cmd, r, slot, comp, (y0 + r) / 4, (y0 + r) % 4, tx_list);
    end
    n_cmd++;
  endfunction

  function automatic void add_ack();
    item_t it;
    it.l = '0;
    it.l.ack       = 1'b1;
    it.l.sb        = {n_cmd[7:0], 8'h01};
    it.l.last_half = 1'b1;
    it.cmd = n_cmd;
    it.row = 0;
    gen_q.push_back(it);
    n_cmd++;
  endfunction

  // Random command in a small region, with slots, components and far columns
  // that fall into the same sets, so that ways are evicted while in use.
  function automatic void add_random_cmd(input int region);
    int          tx0;
    int          ntiles;
    int          y0;
    int          nrows;
    int          tx_list[$];
    logic [2:0]  slot;
    logic        comp;
    slot   = 3'($urandom_range(0, 2));
    comp   = 1'($urandom_range(0, 1));
    tx0    = $urandom_range(0, region) + 256 * $urandom_range(0, 1);
    ntiles = $urandom_range(1, 3);
    y0     = $urandom_range(0, 4 * region) + 64 * $urandom_range(0, 1);
    nrows  = $urandom_range(1, 23);
    for (int i = 0; i < ntiles; i++) begin
      tx_list.push_back((tx0 + i) % 512);
    end
    // a second piece: a far tile in the first tile's bank column, so that
    // the row takes two issue slots
    if ($urandom_range(0, 3) == 0) begin
      tx_list.push_back((tx0 + 4 * $urandom_range(1, 70)) % 512);
    end
    add_cmd(slot, comp, y0, nrows, tx_list);
  endfunction

  longint first_lookup = -1;

  // gen_q[0] is the lookup on lk while lk_valid is high
  always @(posedge clk) begin
    if (rst) begin
      lk_valid <= 1'b0;
    end else if (!lk_valid || lk_ready) begin
      if (lk_valid) begin
        exp_q.push_back(gen_q.pop_front());
        if (first_lookup < 0) begin
          first_lookup = cycle;
        end
      end
      // the second half of a row follows its first half at once
      if ((gen_q.size() != 0) &&
          ((lk_valid && !lk.last_half) || ($urandom_range(0, 15) >= lookup_gap))) begin
        lk_valid <= 1'b1;
        lk       <= gen_q[0].l;
      end else begin
        lk_valid <= 1'b0;
      end
    end
  end

  assign cache_inval = 1'b0;

  // ---------------------------------------------------------------------------
  // Output credits
  // ---------------------------------------------------------------------------

  int credit_owed = 0;

  always @(posedge clk) begin
    if (rst) begin
      out_credit  <= 1'b0;
      credit_owed = 0;
    end else begin
      if (iss.valid && !iss.slot) begin
        credit_owed++;
      end
      if (out_credit) begin
        credit_owed--;
      end
      out_credit <= (credit_owed > (out_credit ? 1 : 0)) && ($urandom_range(0, 15) < credit_rate);
    end
  end

  // ---------------------------------------------------------------------------
  // Tag shadow: the tile that each way was last given
  // ---------------------------------------------------------------------------

  tile_t shadow [BANKS][SETS][WAYS];
  logic  shadow_set [BANKS][SETS][WAYS];

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (u_tag.mem_wen[b]) begin
        tile_t t;
        t = tile_of(cmp_lk, b % BANK_COLS);
        shadow[b][u_tag.mem_waddr[b]][u_tag.mem_wway[b]]     = t;
        shadow_set[b][u_tag.mem_waddr[b]][u_tag.mem_wway[b]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data banks (claim rule of the data bank)
  // ---------------------------------------------------------------------------

  logic [31:0] bank_mem [BANKS][256];
  logic        bank_written [BANKS][256];
  logic [BANKS-1:0] claim_q;

  assign bank_claim = claim_q;

  // Claim rules: CLAIM_BASE is the base design's; CLAIM_ECO adds ECO 1's "or
  // the beat has waited four cycles"; CLAIM_ECO_AIMED holds such an aged claim
  // back to the worst cycle, the one after a row's first slot issues, so that
  // it falls between the row's two slots.
  typedef enum int {CLAIM_BASE, CLAIM_ECO, CLAIM_ECO_AIMED} claim_rule_t;

  localparam int BEAT_AGE_MAX = 4;

  claim_rule_t      claim_rule = CLAIM_BASE;
  int               beat_age [BANKS];
  logic [BANKS-1:0] beat_aged;
  logic [BANKS-1:0] eco_take;
  logic             first_slot_issue;

  // cycles that the beat at the head of the fill buffer has asked for its bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst || !bank_wr_req[b] || claim_q[b]) begin
        beat_age[b] <= 0;
      end else begin
        beat_age[b] <= beat_age[b] + 1;
      end
    end
  end

  assign first_slot_issue = iss.valid && !iss.ack && !iss.last_slot;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      beat_aged[b] = beat_age[b] >= BEAT_AGE_MAX;
    end
    case (claim_rule)
      CLAIM_ECO:       eco_take = beat_aged;
      CLAIM_ECO_AIMED: eco_take = first_slot_issue ? beat_aged : '0;
      default:         eco_take = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_q <= '0;
    end else begin
      claim_q <= bank_wr_req & (~bank_next_use | eco_take) & ~claim_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Fabric
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [TRK_W-1:0] id;
    logic [1:0]       beat;
    logic [31:0]      sig;
    longint           due;
  } beat_t;

  beat_t  pool[$];
  tile_t  entry_tile [TRK_ENTRIES];
  logic   entry_busy [TRK_ENTRIES];
  longint cycle = 0;
  int     n_miss = 0;
  int     n_beat = 0;
  int     n_stale = 0;
  int     n_refetch = 0;

  function automatic tile_t miss_tile(input miss_t m);
    tile_t t;
    t.slot   = m.slot;
    t.comp   = m.comp;
    t.tile_x = m.tile_x;
    t.tile_y = m.tile_y;
    return t;
  endfunction

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // miss link
  always @(posedge clk) begin
    if (miss_valid && miss_ready) begin
      miss_t m;
      tile_t t;
      int    order[$];
      m = miss_data;
      t = miss_tile(m);
      n_miss++;
      if (m.rsvd != '0) begin
        fail($sformatf("miss %0d: reserved bits not zero", n_miss));
      end
      if (entry_busy[m.entry]) begin
        fail($sformatf("miss %0d: entry %0d still pending", n_miss, m.entry));
      end
      for (int e = 0; e < TRK_ENTRIES; e++) begin
        if (entry_busy[e] && (entry_tile[e] == t)) begin
          fail($sformatf("miss %0d: second miss for %s, pending in entry %0d", n_miss, tile_str(t), e));
        end
      end
      // a tile still resident is fetched again only after an unknown tag read
      for (int w = 0; w < WAYS; w++) begin
        int b;
        int st;
        b  = {t.tile_y[0], t.tile_x[1:0]};
        st = tile_set(t.tile_x, t.tile_y);
        if (shadow_set[b][st][w] && (shadow[b][st][w] == t) && u_tag.valid_q[b][st][w]) begin
          n_refetch++;
        end
      end
      entry_busy[m.entry] = 1'b1;
      entry_tile[m.entry] = t;
      order = '{0, 1, 2, 3};
      order.shuffle();
      for (int k = 0; k < 4; k++) begin
        beat_t bt;
        bt.id   = m.entry;
        bt.beat = 2'(order[k]);
        bt.sig  = line_sig(t, 2'(order[k]));
        bt.due  = cycle + longint'($urandom_range(0, fab_lat_max));
        pool.push_back(bt);
      end
    end
    miss_ready <= $urandom_range(0, 15) < fab_miss_ready;
  end

  // fill link: any due beat, held until taken
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else if (!fill_valid || fill_ready) begin
      int pick[$];
      if (fill_valid) begin
        n_beat++;
      end
      pick = pool.find_index() with (item.due <= cycle);
      if ((pick.size() != 0) && ($urandom_range(0, 15) < fab_fill_offer)) begin
        int k;
        k = pick[$urandom_range(0, pick.size() - 1)];
        fill_valid <= 1'b1;
        fill_id    <= pool[k].id;
        fill_beat  <= pool[k].beat;
        fill_data  <= {5{pool[k].sig}};
        pool.delete(k);
      end else begin
        fill_valid <= 1'b0;
      end
    end
  end

  // entries are free again once the tracker completes them
  always @(posedge clk) begin
    if (!rst && cpl_valid) begin
      entry_busy[fw_id] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank write and row read checks
  // ---------------------------------------------------------------------------

  int     n_issue = 0;
  int     n_rows = 0;
  longint last_progress = 0;
  longint first_issue = -1;
  longint last_issue = -1;

  // claims that fall between a row's two slots, on the second slot's bank
  logic   second_due = 1'b0;
  int     n_between = 0;

  function automatic logic [BANKS-1:0] banks_of(input lookup_t l);
    logic [BANKS-1:0] banks;
    banks = '0;
    for (int c = 0; c < BANK_COLS; c++) begin
      if (l.col_valid[c]) begin
        banks[{l.tile_y[0], 2'(c)}] = 1'b1;
      end
    end
    return banks;
  endfunction

  // One block, so that the checks below see the expected queue before the
  // issue of this cycle pops it.
  always @(posedge clk) begin
    if (rst) begin
      second_due = 1'b0;
    end else begin
      // no bank is read and claimed in one cycle
      for (int b = 0; b < BANKS; b++) begin
        if (bank_rd_en[b] && claim_q[b]) begin
          fail($sformatf("%s lane column %0d: bank %0d read and claimed in one cycle",
                         (exp_q.size() != 0) ? where(exp_q[0]) : "no lookup", b % BANK_COLS, b));
        end
      end

      // a claim on the bank of a second slot that is due: the slot waits
      if (second_due && (exp_q.size() != 0)) begin
        logic [BANKS-1:0] due_banks;
        due_banks = banks_of(exp_q[0].l);
        for (int b = 0; b < BANKS; b++) begin
          if (due_banks[b] && claim_q[b]) begin
            n_between++;
            if (iss.valid) begin
              fail($sformatf("%s lane column %0d: second slot issued while bank %0d is claimed",
                             where(exp_q[0]), b % BANK_COLS, b));
            end
          end
        end
      end
      if (iss.valid) begin
        second_due = !iss.ack && !iss.last_slot;
      end

      // writes
      for (int b = 0; b < BANKS; b++) begin
        if (claim_q[b]) begin
          logic [31:0] want;
          want = line_sig(entry_tile[fw_id], fw_beat);
          if (!fw_fire || (u_fill.head_bank != BANK_W'(b))) begin
            fail($sformatf("bank %0d: claim without the oldest beat", b));
          end
          if (bank_wr_data != {5{want}}) begin
            fail($sformatf("bank %0d: beat %0d of entry %0d is not the fabric's data", b, fw_beat, fw_id));
          end
          bank_mem[b][bank_wr_addr]     = bank_wr_data[31:0];
          bank_written[b][bank_wr_addr] = 1'b1;
        end
      end

      // reads
      if (iss.valid) begin
        item_t       it;
        logic [BANKS-1:0] want_banks;
        if (exp_q.size() == 0) begin
          fail("issue with no lookup outstanding");
        end else begin
          it = exp_q.pop_front();
          n_issue++;
          last_progress = cycle;
          if (first_issue < 0) begin
            first_issue = cycle;
          end
          last_issue = cycle;
          if (iss.last_slot) begin
            n_rows++;
          end
          if ((iss.ack != it.l.ack) || (iss.sb != it.l.sb) || (iss.map_idx != it.l.map_idx) ||
              (iss.slot != it.l.half) || (iss.last_slot != it.l.last_half) ||
              (iss.parity != it.l.tile_y[0])) begin
            fail($sformatf("%s: issue fields differ (ack %0d sb %h slot %0d last %0d)",
                           where(it), iss.ack, iss.sb, iss.slot, iss.last_slot));
          end
          want_banks = '0;
          for (int c = 0; c < BANK_COLS; c++) begin
            if (it.l.col_valid[c]) begin
              want_banks[{it.l.tile_y[0], 2'(c)}] = 1'b1;
            end
          end
          if (bank_rd_en != want_banks) begin
            fail($sformatf("%s: banks read %b, expected %b", where(it), bank_rd_en, want_banks));
          end
          for (int c = 0; c < BANK_COLS; c++) begin
            if (it.l.col_valid[c]) begin
              int          b;
              tile_t       t;
              logic [7:0]  a;
              logic [4:0]  s;
              t = tile_of(it.l, c);
              b = {it.l.tile_y[0], 2'(c)};
              a = bank_rd_addr[b];
              s = tile_set(t.tile_x, t.tile_y);
              if ((a[7:3] != s) || (a[1:0] != it.l.line)) begin
                fail($sformatf("%s lane column %0d: address %h names set %0d line %0d, expected set %0d line %0d",
                               where(it), c, a, a[7:3], a[1:0], s, it.l.line));
              end else if (!shadow_set[b][s][a[2]] || (shadow[b][s][a[2]] != t)) begin
                fail($sformatf("%s lane column %0d: way %0d of bank %0d set %0d holds another tile, expected %s",
                               where(it), c, a[2], b, s, tile_str(t)));
              end else if (!bank_written[b][a] || (bank_mem[b][a] != line_sig(t, it.l.line))) begin
                fail($sformatf("%s lane column %0d: bank %0d line %h not written with %s",
                               where(it), c, b, a, tile_str(t)));
              end
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control outputs known after reset (four-state simulator)
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst && rst_n) begin
      if ($isunknown({lk_ready, trk_stall, iss.valid, bank_rd_en, bank_next_use, bank_wr_req,
                      miss_valid, fill_ready, back_idle})) begin
        fail("control output unknown");
      end
      if (iss.valid && $isunknown(iss)) begin
        fail("issue fields unknown");
      end
      for (int b = 0; b < BANKS; b++) begin
        if (bank_rd_en[b] && $isunknown(bank_rd_addr[b])) begin
          fail($sformatf("bank %0d: read address unknown", b));
        end
      end
      if ((bank_wr_req != '0) && $isunknown({bank_wr_addr, bank_wr_data})) begin
        fail("fill write address or data unknown");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic wait_done(input string phase);
    longint start;
    start = cycle;
    last_progress = cycle;
    while ((gen_q.size() != 0) || (exp_q.size() != 0) || lk_valid || !back_idle) begin
      @(posedge clk);
      if ((exp_q.size() != 0) && ((cycle - last_progress) > WATCHDOG)) begin
        item_t it;
        it = exp_q[0];
        fail($sformatf("%s: no issue for %0d cycles, waiting %s", phase, WATCHDOG, where(it)));
        $display("BENCH FAIL: %0d errors", errors);
        $fatal(1, "deadlock");
      end
    end
    $display("phase %s: %0d cycles", phase, cycle - start);
  endtask

  task automatic do_reset(input int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
    gen_q.delete();
    exp_q.delete();
    @(posedge clk);
  endtask

  // Two passes of one command: the second hits and is timed.
  task automatic stream(input string name, input int tx_list[$], input int rows_expect,
                        input int cycles_max);
    int rows_before;
    add_cmd(3'd5, 1'b0, 40, 23, tx_list);
    wait_done({name, " cold"});
    rows_before  = n_rows;
    first_issue  = -1;
    first_lookup = -1;
    add_cmd(3'd5, 1'b0, 40, 23, tx_list);
    wait_done({name, " warm"});
    $display("FIGURE %s_lookup_to_issue %0d", name, first_issue - first_lookup);
    if ((first_issue - first_lookup) != 2) begin
      fail($sformatf("%s: first slot issued %0d edges after its lookup, expected 2", name,
                     first_issue - first_lookup));
    end
    if ((n_rows - rows_before) != rows_expect) begin
      fail($sformatf("%s: %0d rows, expected %0d", name, n_rows - rows_before, rows_expect));
    end
    $display("FIGURE %s_cycles %0d", name, last_issue - first_issue + 1);
    if ((last_issue - first_issue + 1) > cycles_max) begin
      fail($sformatf("%s: %0d issue cycles for %0d rows, limit %0d", name,
                     last_issue - first_issue + 1, rows_expect, cycles_max));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    fab_lat_max    = 30;
    fab_miss_ready = 12;
    fab_fill_offer = 12;
    credit_rate    = 12;
    lookup_gap     = 2;
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      entry_busy[e] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          shadow_set[b][s][w] = 1'b0;
        end
      end
      for (int a = 0; a < 256; a++) begin
        bank_written[b][a] = 1'b0;
      end
    end
    fill_id    = '0;
    fill_beat  = '0;
    fill_data  = '0;
    miss_ready = 1'b0;
    lk         = '0;

    do_reset(3);

    case (test_name)
      "random": begin
        for (int i = 0; i < 60; i++) begin
          add_random_cmd(12);
          if ($urandom_range(0, 9) == 0) begin
            add_ack();
          end
        end
        wait_done("random");
      end

      "zero": begin
        fab_lat_max    = 0;
        fab_miss_ready = 16;
        fab_fill_offer = 16;
        credit_rate    = 16;
        lookup_gap     = 0;
        for (int i = 0; i < 60; i++) begin
          add_random_cmd(8);
        end
        wait_done("zero");
      end

      "full": begin
        // many far tiles: the tracker fills and lookups stall on it
        fab_lat_max = 60;
        lookup_gap  = 0;
        for (int i = 0; i < 40; i++) begin
          int tx_list[$];
          tx_list = '{32 * i % 512, (32 * i + 1) % 512, (32 * i + 2) % 512};
          add_cmd(3'(i % 3), 1'b0, 16 * (i % 8), 8, tx_list);
        end
        wait_done("full");
      end

      "stream": begin
        // output always takes, fabric quick: hits issue one slot per cycle
        fab_lat_max    = 2;
        fab_miss_ready = 16;
        fab_fill_offer = 16;
        credit_rate    = 16;
        lookup_gap     = 0;
        stream("luma16", '{10, 11, 12}, 23, 23);
        stream("luma16_shared", '{62, 63, 64, 0}, 23, 46);
      end

      "dr8": begin
        // width 1040: tiles 64 and 0 share bank column 0 and set; 64 loaded
        // first, then 32, then a row that reads 63, 64 and 0
        add_cmd(3'd0, 1'b0, 0, 1, '{64});
        wait_done("dr8 load 64");
        add_cmd(3'd0, 1'b0, 0, 1, '{32});
        wait_done("dr8 load 32");
        add_cmd(3'd0, 1'b0, 0, 23, '{63, 64, 0});
        wait_done("dr8 row");
      end

      "reset": begin
        // reset with misses outstanding; the fabric then returns the old beats
        for (int i = 0; i < 20; i++) begin
          add_random_cmd(12);
        end
        repeat (150) @(posedge clk);
        do_reset(4);
        n_stale = pool.size();
        foreach (pool[k]) begin
          pool[k].due = cycle;
        end
        for (int e = 0; e < TRK_ENTRIES; e++) begin
          entry_busy[e] = 1'b0;
        end
        while ((pool.size() != 0) || fill_valid) begin
          @(posedge clk);
        end
        for (int i = 0; i < 30; i++) begin
          add_random_cmd(12);
        end
        wait_done("after reset");
      end

      "eco_claim": begin
        int between_before;
        int credit_hold;
        int aimed_cmd;

        // ECO 1's rule on random traffic: aged beats claim whenever they age,
        // between slots too
        claim_rule = CLAIM_ECO;
        for (int i = 0; i < 60; i++) begin
          add_random_cmd(12);
        end
        wait_done("eco_claim random");
        $display("eco_claim random: %0d claims between a row's slots", n_between);

        // DR-2's row (width 1040, x = -19): tiles 63 and 64 in the first slot
        // (bank columns 3 and 0), tile 0 in the second (bank column 0). The
        // rows are made resident first, in slot 5, which the random commands
        // leave alone.
        claim_rule     = CLAIM_ECO_AIMED;
        fab_lat_max    = 0;
        fab_miss_ready = 16;
        fab_fill_offer = 16;
        credit_rate    = 16;
        add_cmd(3'd5, 1'b0, 0, 23, '{63, 64, 0});
        wait_done("eco_claim warm");
        while ((credit_owed != 0) || out_credit) begin
          @(posedge clk);
        end

        // Seven one-slot rows spend every output credit.
        credit_rate = 0;
        add_cmd(3'd5, 1'b0, 0, OUT_CREDITS, '{63});
        wait_done("eco_claim credits spent");

        // Three two-slot rows wait for a credit at the head, so that bank 0
        // stays in next use; a row behind them misses tile 8 (bank 0, set 2),
        // whose beats then wait for bank 0 and age.
        aimed_cmd = n_cmd;
        add_cmd(3'd5, 1'b0, 0, 3, '{63, 64, 0});
        add_cmd(3'd5, 1'b0, 0, 1, '{8});
        credit_hold = 0;
        while ((credit_hold < 200) && !beat_aged[0]) begin
          @(posedge clk);
          credit_hold++;
        end
        if (!beat_aged[0]) begin
          fail($sformatf("eco_claim: no beat aged on bank 0 after %0d cycles without credits", credit_hold));
        end

        // Credits return: each aged claim falls in the cycle after a first
        // slot issues, on the bank of its second slot.
        $display("eco_claim aimed: beat on bank 0 aged after %0d cycles without credits", credit_hold);
        between_before = n_between;
        credit_rate    = 16;
        wait_done("eco_claim aimed");
        $display("eco_claim aimed: %0d claims between a row's slots", n_between - between_before);
        if ((n_between - between_before) == 0) begin
          fail($sformatf("eco_claim command %0d rows 0-2: no claim fell between a row's two slots",
                         aimed_cmd));
        end
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    $display("test %s seed %0d: %0d commands, %0d slots issued, %0d rows, %0d misses (%0d of resident tiles), %0d beats, %0d stale, %0d claims between slots",
             test_name, seed, n_cmd, n_issue, n_rows, n_miss, n_refetch, n_beat, n_stale, n_between);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
