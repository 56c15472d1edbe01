// -----------------------------------------------------------------------------
// rfe_tag.sv : tag lookup, valid and replacement bits
// -----------------------------------------------------------------------------

module rfe_tag
  import rfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // lookup from the splitter (E3)
  input  logic                               lk_valid,
  output logic                               lk_ready,
  input  lookup_t                            lk,

  // descriptor load
  input  logic                               cache_inval,

  // compared lookup to the tracker (E5)
  output logic                               c_valid,
  output lookup_t                            c_lk,
  output logic [BANK_COLS-1:0]               c_hit,
  output logic [BANK_COLS-1:0]               c_hit_way,
  output logic [BANK_COLS-1:0][WAYS-1:0]     c_way_valid,
  output logic [BANK_COLS-1:0]               c_repl,

  // tracker decision on the compared lookup
  input  logic                               stall,
  input  logic [BANK_COLS-1:0]               alloc_req,
  input  logic [BANK_COLS-1:0]               alloc_way,
  input  logic [BANK_COLS-1:0]               col_way,

  // fill completion
  input  logic                               cpl_valid,
  input  logic [$clog2(BANKS)-1:0]           cpl_bank,
  input  logic [SET_W-1:0]                   cpl_set,
  input  logic                               cpl_way,

  output logic                               idle
);

  localparam int BANK_W = $clog2(BANKS);

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------

  // A stalled lookup holds both stages; the held lookup in stage B reads its
  // sets again, because a macro output is never held across a stall.
  logic                 b_valid;
  lookup_t              b_lk;
  logic                 enter;
  logic [BANK_COLS-1:0] alloc;

  assign lk_ready = ~stall;
  assign enter    = c_valid & ~stall;
  assign alloc    = alloc_req & {BANK_COLS{enter}};

  // ---------------------------------------------------------------------------
  // Tag macro read (address at E4)
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]                          mem_rgate;
  logic [BANKS-1:0]                          mem_ren;
  logic [BANKS-1:0][SET_W-1:0]               mem_raddr;
  logic [BANKS-1:0][WAYS-1:0][TAG_WAY_W-1:0] mem_rword;
  logic [BANKS-1:0]                          mem_wgate;
  logic [BANKS-1:0]                          mem_wen;
  logic [BANKS-1:0][SET_W-1:0]               mem_waddr;
  logic [BANKS-1:0]                          mem_wway;
  logic [BANKS-1:0][TAG_W-1:0]               mem_wtag;

  for (genvar b = 0; b < BANKS; b++) begin : g_mem
    localparam int C = b % BANK_COLS;
    localparam bit P = (b / BANK_COLS) != 0;

    logic             lk_ren;
    logic             b_ren;
    logic [SET_W-1:0] lk_raddr;
    logic [SET_W-1:0] b_raddr;

    // both sources ready before the late stall picks one
    assign lk_ren       = lk_valid & lk.col_valid[C] & (lk.tile_y[0] == P);
    assign b_ren        = b_valid & b_lk.col_valid[C] & (b_lk.tile_y[0] == P);
    assign lk_raddr     = tile_set(lk.tile_x[C], lk.tile_y);
    assign b_raddr      = tile_set(b_lk.tile_x[C], b_lk.tile_y);
    assign mem_ren[b]   = stall ? b_ren : lk_ren;
    assign mem_rgate[b] = b_ren | lk_ren;
    assign mem_raddr[b] = stall ? b_raddr : lk_raddr;

    rfe_tagmem u_tagmem (
      .clk     (clk),
      .scan_en (scan_en),
      .rgate (mem_rgate[b]),
      .ren   (mem_ren[b]),
      .raddr (mem_raddr[b]),
      .rword (mem_rword[b]),
      .wgate (mem_wgate[b]),
      .wen   (mem_wen[b]),
      .waddr (mem_waddr[b]),
      .wway  (mem_wway[b]),
      .wtag  (mem_wtag[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Stage B: compare on the macro output
  // ---------------------------------------------------------------------------

  // Bank written at the edge that read stage B's sets: the written way of
  // that read is unknown, the other way reads as stored.
  logic [BANKS-1:0]              wrote_q;
  logic [BANKS-1:0][SET_W-1:0]   wrote_set_q;
  logic [BANKS-1:0]              wrote_way_q;

  logic [BANKS-1:0][WAYS-1:0]        bank_eq;
  logic [BANK_COLS-1:0][WAYS-1:0]    b_eq;
  logic [BANK_COLS-1:0][WAYS-1:0]    b_coll;
  logic [BANK_COLS-1:0][SET_W-1:0]   b_set;

  for (genvar b = 0; b < BANKS; b++) begin : g_cmp
    localparam int C = b % BANK_COLS;
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      assign bank_eq[b][w] = mem_rword[b][w] ==
                             TAG_WAY_W'(tile_tag(b_lk.slot, b_lk.comp, b_lk.tile_x[C], b_lk.tile_y));
    end
  end

  for (genvar c = 0; c < BANK_COLS; c++) begin : g_bcol
    logic [BANK_W-1:0] bank;

    assign bank      = {b_lk.tile_y[0], 2'(c)};
    assign b_set[c]  = tile_set(b_lk.tile_x[c], b_lk.tile_y);
    assign b_eq[c]   = bank_eq[bank];
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      assign b_coll[c][w] = wrote_q[bank] & (wrote_set_q[bank] == b_set[c]) &
                            (wrote_way_q[bank] == 1'(w));
    end
  end

  // ---------------------------------------------------------------------------
  // Stage C register (E5): hit bits and untrusted ways
  // ---------------------------------------------------------------------------

  // A way is untrusted when it was written at the edge of the read (its half
  // of the word unknown) or at the edge that moves the lookup into stage C (that way
  // holds a new tag, which only the tracker entry shows). Stage C loads only
  // when the lookup ahead enters, so its allocation request stands for the
  // allocation here.
  logic [BANK_COLS-1:0][WAYS-1:0]    c_eq;
  logic [BANK_COLS-1:0][WAYS-1:0]    c_untrust;
  logic [BANK_COLS-1:0][WAYS-1:0]    b_untrust;
  logic [BANK_COLS-1:0][SET_W-1:0]   c_set;

  for (genvar c = 0; c < BANK_COLS; c++) begin : g_untrust
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      assign b_untrust[c][w] = b_coll[c][w] |
                               (c_valid & alloc_req[c] & (alloc_way[c] == 1'(w)) &
                                (c_lk.tile_y[0] == b_lk.tile_y[0]) &
                                (c_set[c] == b_set[c]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else if (!stall) begin
      b_valid <= lk_valid;
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      b_lk      <= lk;
      c_lk      <= b_lk;
      c_eq      <= b_eq;
      c_untrust <= b_untrust;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage C: valid and replacement bits
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][SETS-1:0][WAYS-1:0] valid_q;
  logic [BANKS-1:0][SETS-1:0]           repl_q;
  logic [BANK_COLS-1:0][BANK_W-1:0]     c_bank;

  for (genvar c = 0; c < BANK_COLS; c++) begin : g_ccol
    logic [WAYS-1:0] way_hit;

    assign c_bank[c]      = {c_lk.tile_y[0], 2'(c)};
    assign c_set[c]       = tile_set(c_lk.tile_x[c], c_lk.tile_y);
    assign c_way_valid[c] = valid_q[c_bank[c]][c_set[c]];
    assign c_repl[c]      = repl_q[c_bank[c]][c_set[c]];
    assign way_hit        = c_eq[c] & c_way_valid[c] & ~c_untrust[c];
    assign c_hit[c]       = c_lk.col_valid[c] & (|way_hit);
    assign c_hit_way[c]   = ~way_hit[0];
  end

  // The valid and replacement bits change one cycle after the decision, which
  // keeps the stall off their 768 enables. The lookup behind sees the victim's
  // way as untrusted in that cycle, and the tracker entry holds it.
  logic                                upd_valid;
  logic                                upd_parity;
  logic [BANK_COLS-1:0]                upd_cols;
  logic [BANK_COLS-1:0]                upd_alloc;
  logic [BANK_COLS-1:0][SET_W-1:0]     upd_set;
  logic [BANK_COLS-1:0]                upd_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= enter;
    end
  end

  always_ff @(posedge clk) begin
    upd_parity <= c_lk.tile_y[0];
    upd_cols   <= c_lk.col_valid;
    upd_alloc  <= alloc;
    upd_set    <= c_set;
    upd_way    <= col_way;
  end

  // every tile of an entering lookup makes its way the most recent one
  always_ff @(posedge clk) begin
    if (rst) begin
      repl_q <= '0;
    end else begin
      for (int c = 0; c < BANK_COLS; c++) begin
        if (upd_valid && upd_cols[c]) begin
          repl_q[{upd_parity, 2'(c)}][upd_set[c]] <= ~upd_way[c];
        end
      end
    end
  end

  // allocation clears the victim's valid bit, the fourth beat sets it
  always_ff @(posedge clk) begin
    if (rst || cache_inval) begin
      valid_q <= '0;
    end else begin
      for (int c = 0; c < BANK_COLS; c++) begin
        if (upd_valid && upd_alloc[c]) begin
          valid_q[{upd_parity, 2'(c)}][upd_set[c]][upd_way[c]] <= 1'b0;
        end
      end
      if (cpl_valid) begin
        valid_q[cpl_bank][cpl_set][cpl_way] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tag write (one way per macro per cycle)
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_wr
    localparam int C = b % BANK_COLS;
    localparam bit P = (b / BANK_COLS) != 0;

    assign mem_wen[b]   = enter & alloc[C] & (c_lk.tile_y[0] == P);
    assign mem_wgate[b] = c_valid & c_lk.col_valid[C] & (c_lk.tile_y[0] == P);
    assign mem_waddr[b] = c_set[C];
    assign mem_wway[b]  = alloc_way[C];
    assign mem_wtag[b]  = tile_tag(c_lk.slot, c_lk.comp, c_lk.tile_x[C], c_lk.tile_y);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wrote_q <= '0;
    end else begin
      wrote_q <= mem_wen;
    end
  end

  always_ff @(posedge clk) begin
    wrote_set_q <= mem_waddr;
    wrote_way_q <= mem_wway;
  end

  assign idle = ~b_valid & ~c_valid;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_alloc_free: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    cpl_valid |-> !valid_q[cpl_bank][cpl_set][cpl_way]);

  a_inval_idle: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    cache_inval |-> idle);

  // Stage B compares on what each bank read at the last edge. The read clocks
  // are gated, so an idle macro holds its last output instead of going
  // unknown: each bank that stage B uses must have read its set.
  for (genvar b = 0; b < BANKS; b++) begin : g_read_check
    localparam int C = b % BANK_COLS;
    localparam bit P = (b / BANK_COLS) != 0;

    a_read_last_edge: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
      b_valid && b_lk.col_valid[C] && (b_lk.tile_y[0] == P)
        |-> $past(mem_ren[b]) && ($past(mem_raddr[b]) == b_set[C]));
  end

endmodule
