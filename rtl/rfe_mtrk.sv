// -----------------------------------------------------------------------------
// rfe_mtrk.sv : miss tracker, victim choice and miss queue
// -----------------------------------------------------------------------------

module rfe_mtrk
  import rfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               rst_port_n,

  // compared lookup from tag lookup (stage C)
  input  logic                               c_valid,
  input  logic [2:0]                         c_slot,
  input  logic                               c_comp,
  input  logic [TILE_Y_W-1:0]                c_tile_y,
  input  logic [BANK_COLS-1:0]               c_cols,
  input  logic [BANK_COLS-1:0][TILE_X_W-1:0] c_tile_x,
  input  logic [BANK_COLS-1:0]               c_hit,
  input  logic [BANK_COLS-1:0]               c_hit_way,
  input  logic [BANK_COLS-1:0][WAYS-1:0]     c_way_valid,
  input  logic [BANK_COLS-1:0]               c_repl,

  // holds and space in the row queue
  input  logic                               q_full,
  input  logic [BANK_COLS-1:0][WAYS-1:0]     q_held,

  // decision on the compared lookup
  output logic                               stall,
  output logic [BANK_COLS-1:0]               alloc_req,
  output logic [BANK_COLS-1:0]               col_way,
  output logic [BANK_COLS-1:0]               alloc_way,
  output logic [BANK_COLS-1:0][SET_W-1:0]    col_set,
  output logic                               ns_valid,
  output logic                               ns_ready,
  output logic [TRK_ENTRIES-1:0]             ns_wait,

  // completion, seen by lookups and queued rows in the same cycle
  output logic [TRK_ENTRIES-1:0]             cpl_now,
  output logic                               cpl_valid,
  output logic [$clog2(BANKS)-1:0]           cpl_bank,
  output logic [SET_W-1:0]                   cpl_set,
  output logic                               cpl_way,

  // entry query from the fill input register
  input  logic [TRK_W-1:0]                   qry_id,
  output logic                               qry_live,
  output logic [$clog2(BANKS)-1:0]           qry_bank,
  output logic [SET_W-1:0]                   qry_set,
  output logic                               qry_way,

  // beat written by a data bank
  input  logic                               wr_fire,
  input  logic [TRK_W-1:0]                   wr_id,
  input  logic [1:0]                         wr_beat,

  // miss link (west)
  output logic                               miss_valid,
  input  logic                               miss_ready,
  output logic [MISS_W-1:0]                  miss_data,

  output logic                               idle
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int RANK_W = $clog2(BANK_COLS);

  // ---------------------------------------------------------------------------
  // Tracker entries
  // ---------------------------------------------------------------------------

  logic [TRK_ENTRIES-1:0]                   ent_valid;
  logic [TRK_ENTRIES-1:0]                   ent_sent;
  logic [TRK_ENTRIES-1:0][TILE_LINES-1:0]   ent_beats;
  logic [TRK_ENTRIES-1:0][BANK_W-1:0]       ent_bank;
  logic [TRK_ENTRIES-1:0][SET_W-1:0]        ent_set;
  logic [TRK_ENTRIES-1:0]                   ent_way;
  logic [TRK_ENTRIES-1:0][TAG_W-1:0]        ent_tag;

  // ---------------------------------------------------------------------------
  // Stage C: pending match, holds and victim per column
  // ---------------------------------------------------------------------------

  logic [BANK_COLS-1:0][BANK_W-1:0]         col_bank;
  logic [BANK_COLS-1:0][TAG_W-1:0]          col_tag;
  logic [BANK_COLS-1:0][TRK_ENTRIES-1:0]    same_set;
  logic [BANK_COLS-1:0][TRK_ENTRIES-1:0]    match;
  logic [BANK_COLS-1:0]                     pend;
  logic [BANK_COLS-1:0]                     need;
  logic [BANK_COLS-1:0]                     no_way;
  logic [BANK_COLS-1:0]                     victim;
  logic [BANK_COLS-1:0]                     resident;
  logic [BANK_COLS-1:0]                     hit;
  logic [BANK_COLS-1:0]                     hit_way;
  logic [BANK_COLS-1:0]                     filled_q;
  logic [BANK_COLS-1:0]                     filled_way_q;

  for (genvar c = 0; c < BANK_COLS; c++) begin : g_col
    logic [WAYS-1:0] held;
    logic [WAYS-1:0] avail;
    logic [WAYS-1:0] empty;
    logic            pend_way;

    assign col_bank[c] = {c_tile_y[0], 2'(c)};
    assign col_set[c]  = tile_set(c_tile_x[c], c_tile_y);
    assign col_tag[c]  = tile_tag(c_slot, c_comp, c_tile_x[c], c_tile_y);

    for (genvar e = 0; e < TRK_ENTRIES; e++) begin : g_ent
      assign same_set[c][e] = ent_valid[e] & (ent_bank[e] == col_bank[c]) & (ent_set[e] == col_set[c]);
      assign match[c][e]    = same_set[c][e] & (ent_tag[e] == col_tag[c]);
    end

    // held: a pending fill or a queued row uses the way
    assign held[0]  = (|(same_set[c] & ~ent_way)) | q_held[c][0];
    assign held[1]  = (|(same_set[c] & ent_way)) | q_held[c][1];
    assign avail    = ~held;
    assign empty    = avail & ~c_way_valid[c];
    assign pend_way = |(match[c] & ent_way);

    // A column of a held lookup whose entry completed during the hold is a
    // hit in the entry's way: the entry is free by then, and the compare that
    // stage C holds is older than the tile's tag.
    assign hit[c]     = c_hit[c] | filled_q[c];
    assign hit_way[c] = filled_q[c] ? filled_way_q[c] : c_hit_way[c];

    assign pend[c]   = c_cols[c] & ~hit[c] & (|match[c]);
    assign need[c]   = c_cols[c] & ~hit[c] & ~(|match[c]);
    assign no_way[c] = need[c] & ~(|avail);

    // resident now: a hit, or a pending tile that completes in this cycle
    assign resident[c] = ~c_cols[c] | hit[c] | (|(match[c] & cpl_now));

    // victim: an empty way first, then the replacement bit's way, never a held one
    always_comb begin
      if (empty[0]) begin
        victim[c] = 1'b0;
      end else if (empty[1]) begin
        victim[c] = 1'b1;
      end else if (avail[c_repl[c]]) begin
        victim[c] = c_repl[c];
      end else begin
        victim[c] = ~c_repl[c];
      end
    end

    always_comb begin
      if (hit[c]) begin
        col_way[c] = hit_way[c];
      end else if (pend[c]) begin
        col_way[c] = pend_way;
      end else begin
        col_way[c] = victim[c];
      end
    end
  end

  // Set when a completion matches a column of the held lookup, kept while it
  // is held, and clear once it enters.
  always_ff @(posedge clk) begin
    if (rst) begin
      filled_q <= '0;
    end else begin
      for (int c = 0; c < BANK_COLS; c++) begin
        filled_q[c] <= stall & (filled_q[c] | (c_cols[c] & (|(match[c] & cpl_now))));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < BANK_COLS; c++) begin
      if (!filled_q[c]) begin
        filled_way_q[c] <= cpl_way;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free entries, taken in column order
  // ---------------------------------------------------------------------------

  // The first four free entries come from flops alone, so that only the small
  // select by rank waits for the compare results.
  logic [BANK_COLS-1:0][TRK_ENTRIES-1:0]    free_pick;
  logic [BANK_COLS-1:0][TRK_W-1:0]          free_id;
  logic [BANK_COLS-1:0]                     free_have;
  logic [BANK_COLS-1:0][RANK_W-1:0]         rank;
  logic [BANK_COLS-1:0]                     rank_ok;
  logic [BANK_COLS-1:0][TRK_ENTRIES-1:0]    need_pick;
  logic [BANK_COLS-1:0][TRK_ENTRIES-1:0]    alloc_pick;
  logic [TRK_ENTRIES-1:0]                   alloc_any;
  logic [RANK_W:0]                          need_count;

  always_comb begin
    logic [TRK_ENTRIES-1:0] left;
    left = ~ent_valid;
    for (int k = 0; k < BANK_COLS; k++) begin
      free_pick[k] = '0;
      free_id[k]   = '0;
      for (int e = TRK_ENTRIES - 1; e >= 0; e--) begin
        if (left[e]) begin
          free_pick[k] = '0;
          free_pick[k][e] = 1'b1;
          free_id[k] = TRK_W'(e);
        end
      end
      free_have[k] = |free_pick[k];
      left = left & ~free_pick[k];
    end
  end

  always_comb begin
    logic [RANK_W-1:0] count;
    count = '0;
    for (int c = 0; c < BANK_COLS; c++) begin
      rank[c]    = count;
      rank_ok[c] = ~need[c] | free_have[count];
      count      = count + RANK_W'(need[c]);
    end
  end

  assign stall     = c_valid & (q_full | (|no_way) | ~(&rank_ok));
  assign ns_valid  = c_valid & ~stall;
  assign alloc_req = need;
  assign alloc_way = victim;

  // A lookup whose tiles are all resident allocates nothing, so it stalls only
  // on a full queue; issue takes it without waiting for the stall decision.
  assign ns_ready = &resident;

  always_comb begin
    alloc_any  = '0;
    need_count = '0;
    for (int c = 0; c < BANK_COLS; c++) begin
      need_pick[c]  = need[c] ? free_pick[rank[c]] : '0;
      alloc_pick[c] = ns_valid ? need_pick[c] : '0;
      alloc_any     = alloc_any | alloc_pick[c];
      need_count    = need_count + (RANK_W+1)'(need[c]);
    end
  end

  // The row waits on every entry that it matched or allocated, except one that
  // completes in this cycle.
  always_comb begin
    logic [TRK_ENTRIES-1:0] wait_on;
    wait_on = alloc_any;
    for (int c = 0; c < BANK_COLS; c++) begin
      if (pend[c]) begin
        wait_on = wait_on | match[c];
      end
    end
    ns_wait = wait_on & ~cpl_now;
  end

  // ---------------------------------------------------------------------------
  // Beat writes and completion
  // ---------------------------------------------------------------------------

  logic [TILE_LINES-1:0] wr_beats;

  assign wr_beats  = ent_beats[wr_id] | (TILE_LINES'(1) << wr_beat);
  assign cpl_valid = wr_fire & (&wr_beats);
  assign cpl_now   = cpl_valid ? (TRK_ENTRIES'(1) << wr_id) : '0;
  assign cpl_bank  = ent_bank[wr_id];
  assign cpl_set   = ent_set[wr_id];
  assign cpl_way   = ent_way[wr_id];

  // A beat is taken only for an entry whose miss has left.
  assign qry_live = ent_valid[qry_id] & ent_sent[qry_id];
  assign qry_bank = ent_bank[qry_id];
  assign qry_set  = ent_set[qry_id];
  assign qry_way  = ent_way[qry_id];

  // ---------------------------------------------------------------------------
  // Miss queue, in allocation order
  // ---------------------------------------------------------------------------

  logic [TRK_ENTRIES-1:0][TRK_W-1:0] mq_id;
  logic [TRK_W-1:0]                  mq_wr;
  logic [TRK_W-1:0]                  mq_rd;
  logic [TRK_W:0]                    mq_count;
  logic                              mq_send;
  logic                              mq_busy;
  logic [TRK_W-1:0]                  mq_head;
  logic [TRK_W-1:0]                  mq_flight;
  logic                              miss_xfer_q;
  miss_t                             mq_data;

  assign mq_head = mq_id[mq_rd];

  // One miss in the west register at a time; it is free again in the cycle
  // after its transfer, which is known from a flop beside the port.
  assign mq_send = (~mq_busy | miss_xfer_q) & (mq_count != '0);

  always_comb begin
    mq_data        = '0;
    mq_data.entry  = mq_head;
    mq_data.slot   = ent_tag[mq_head][15:13];
    mq_data.comp   = ent_tag[mq_head][12];
    mq_data.tile_x = {ent_tag[mq_head][11:7], ent_set[mq_head][1:0], ent_bank[mq_head][1:0]};
    mq_data.tile_y = {ent_tag[mq_head][6:0], ent_set[mq_head][4:2], ent_bank[mq_head][2]};
  end

  // Written before the stall is known: a place below the count of free
  // entries is free in the queue too, and the count moves only on entry.
  always_ff @(posedge clk) begin
    for (int c = 0; c < BANK_COLS; c++) begin
      if (need[c] && free_have[rank[c]]) begin
        mq_id[mq_wr + TRK_W'(rank[c])] <= free_id[rank[c]];
      end
    end
  end

  // Both outcomes of the stall decision are summed ahead of it.
  logic [TRK_W-1:0] mq_wr_taken;
  logic [TRK_W:0]   mq_count_kept;
  logic [TRK_W:0]   mq_count_taken;

  assign mq_wr_taken    = mq_wr + TRK_W'(need_count);
  assign mq_count_kept  = mq_count - (TRK_W+1)'(mq_send);
  assign mq_count_taken = mq_count_kept + (TRK_W+1)'(need_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      mq_wr    <= '0;
      mq_rd    <= '0;
      mq_count <= '0;
      mq_busy  <= 1'b0;
    end else begin
      mq_wr    <= ns_valid ? mq_wr_taken : mq_wr;
      mq_rd    <= mq_rd + TRK_W'(mq_send);
      mq_count <= ns_valid ? mq_count_taken : mq_count_kept;
      mq_busy  <= mq_send | (mq_busy & ~miss_xfer_q);
    end
  end

  always_ff @(posedge clk) begin
    if (mq_send) begin
      mq_flight <= mq_head;
    end
  end

  // ---------------------------------------------------------------------------
  // West-edge miss register
  // ---------------------------------------------------------------------------

  // miss_valid takes core_rst_n directly, so that it is low in every cycle of
  // reset; miss_ready reaches one gate before its flops.
  always_ff @(posedge clk) begin
    if (!rst_port_n || rst) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= mq_send | (miss_valid & ~miss_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (mq_send) begin
      miss_data <= mq_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_xfer_q <= 1'b0;
    end else begin
      miss_xfer_q <= miss_valid & miss_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ent_valid <= '0;
      ent_sent  <= '0;
      ent_beats <= '0;
    end else begin
      for (int e = 0; e < TRK_ENTRIES; e++) begin
        if (cpl_now[e]) begin
          ent_valid[e] <= 1'b0;
        end
        if (wr_fire && (wr_id == TRK_W'(e))) begin
          ent_beats[e][wr_beat] <= 1'b1;
        end
        if (miss_xfer_q && (mq_flight == TRK_W'(e))) begin
          ent_sent[e] <= 1'b1;
        end
        if (alloc_any[e]) begin
          ent_valid[e] <= 1'b1;
          ent_sent[e]  <= 1'b0;
          ent_beats[e] <= '0;
        end
      end
    end
  end

  // Fields of a free entry are written before the stall is known; only its
  // valid bit waits for the decision.
  always_ff @(posedge clk) begin
    for (int c = 0; c < BANK_COLS; c++) begin
      for (int e = 0; e < TRK_ENTRIES; e++) begin
        if (need_pick[c][e]) begin
          ent_bank[e] <= col_bank[c];
          ent_set[e]  <= col_set[c];
          ent_way[e]  <= victim[c];
          ent_tag[e]  <= col_tag[c];
        end
      end
    end
  end

  assign idle = ~(|ent_valid);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // each beat of a live entry written exactly once
  a_beat_once: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    wr_fire |-> ent_valid[wr_id] && ent_sent[wr_id] && !ent_beats[wr_id][wr_beat]);

  a_mq_room: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    ns_valid |-> (mq_count_taken <= (TRK_W+1)'(TRK_ENTRIES)));

  // no second miss for a tile that is pending
  for (genvar i = 0; i < TRK_ENTRIES; i++) begin : g_dup
    for (genvar j = i + 1; j < TRK_ENTRIES; j++) begin : g_pair
      a_no_dup: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
        !(ent_valid[i] && ent_valid[j] && (ent_bank[i] == ent_bank[j]) &&
          (ent_set[i] == ent_set[j]) && (ent_tag[i] == ent_tag[j])));
    end
  end

endmodule
