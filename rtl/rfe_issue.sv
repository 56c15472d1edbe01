// -----------------------------------------------------------------------------
// rfe_issue.sv : row queue and issue to the data banks
// -----------------------------------------------------------------------------

module rfe_issue
  import rfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // new slot from the tracker (stage C)
  input  logic                               c_valid,
  input  logic                               ns_ready,
  input  logic                               ns_valid,
  input  logic                               ns_ack,
  input  logic [SB_W-1:0]                    ns_sb,
  input  logic [1:0]                         ns_map_idx,
  input  logic                               ns_slot,
  input  logic                               ns_last_slot,
  input  logic                               ns_parity,
  input  logic [1:0]                         ns_line,
  input  logic [BANK_COLS-1:0]               ns_cols,
  input  logic [BANK_COLS-1:0][SET_W-1:0]    ns_set,
  input  logic [BANK_COLS-1:0]               ns_way,
  input  logic [TRK_ENTRIES-1:0]             ns_wait,
  input  logic [TRK_ENTRIES-1:0]             cpl_now,

  // holds and space, for the lookup in stage C
  output logic                               q_full,
  output logic [BANK_COLS-1:0][WAYS-1:0]     q_held,

  // data banks
  output logic [BANKS-1:0]                   bank_rd_en,
  output logic [BANKS-1:0][DADDR_W-1:0]      bank_rd_addr,
  output logic [BANKS-1:0]                   bank_next_use,
  input  logic [BANKS-1:0]                   bank_claim,

  // crossbar and output credits
  output issue_t                             iss,
  input  logic                               out_credit,

`ifdef RFE_LP
  // banks that the head may read at the next edge, for their clock gates
  output logic [BANKS-1:0]                   bank_may_read,
`endif

  output logic                               idle
);

  localparam int ROWQ_DEPTH = 8;
  localparam int CREDIT_W   = $clog2(OUT_CREDITS + 1);

  typedef struct packed {
    logic                                ack;
    logic [SB_W-1:0]                     sb;
    logic [1:0]                          map_idx;
    logic                                slot;
    logic                                last_slot;
    logic                                parity;
    logic [1:0]                          line;
    logic [BANK_COLS-1:0]                cols;
    logic [BANK_COLS-1:0][SET_W-1:0]     set;
    logic [BANK_COLS-1:0]                way;
  } slot_t;

  function automatic logic [BANKS-1:0] slot_banks(input logic parity,
                                                  input logic [BANK_COLS-1:0] cols);
    return parity ? {cols, {BANK_COLS{1'b0}}} : {{BANK_COLS{1'b0}}, cols};
  endfunction

  // ---------------------------------------------------------------------------
  // New slot
  // ---------------------------------------------------------------------------

  slot_t ns;

  always_comb begin
    ns.ack       = ns_ack;
    ns.sb        = ns_sb;
    ns.map_idx   = ns_map_idx;
    ns.slot      = ns_slot;
    ns.last_slot = ns_last_slot;
    ns.parity    = ns_parity;
    ns.line      = ns_line;
    ns.cols      = ns_cols;
    ns.set       = ns_set;
    ns.way       = ns_way;
  end

  // ---------------------------------------------------------------------------
  // Row queue (shift register, head at 0)
  // ---------------------------------------------------------------------------

  slot_t [ROWQ_DEPTH-1:0]                     rq;
  logic  [ROWQ_DEPTH-1:0][TRK_ENTRIES-1:0]    rq_wait;
  logic  [ROWQ_DEPTH-1:0]                     rq_vld;
  logic  [1:0]                                rq_ready;

  // A queued slot is ready when every entry it waits on is complete, the
  // completion of this cycle included. Only the first two slots can issue in
  // this cycle or the next.
  for (genvar i = 0; i < 2; i++) begin : g_ready
    assign rq_ready[i] = ~(|(rq_wait[i] & ~cpl_now));
  end

  assign q_full = rq_vld[ROWQ_DEPTH-1];
  assign idle   = ~rq_vld[0];

  // holds of queued slots on the sets of the lookup in stage C
  always_comb begin
    for (int c = 0; c < BANK_COLS; c++) begin
      for (int w = 0; w < WAYS; w++) begin
        q_held[c][w] = 1'b0;
        for (int i = 0; i < ROWQ_DEPTH; i++) begin
          if (rq_vld[i] && rq[i].cols[c] && (rq[i].parity == ns.parity) &&
              (rq[i].set[c] == ns.set[c]) && (rq[i].way[c] == 1'(w))) begin
            q_held[c][w] = 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue decision (one-cycle loop)
  // ---------------------------------------------------------------------------

  // The head is the queue's first slot, or the new slot when the queue is
  // empty. The next candidate is the slot behind it. A new slot that is ready
  // never stalls while the queue has room, so c_valid stands for ns_valid
  // there and keeps the stall decision out of this loop.
  logic [CREDIT_W-1:0] credits;
  logic                credit_ok;
  logic                second_pending;
  logic                q_empty;
  slot_t               head;
  logic                head_valid;
  logic                head_ready;
  logic                next_parity;
  logic [BANK_COLS-1:0] next_cols;
  logic                next_valid;
  logic                next_ready;
  logic                go;
  logic                pop;
  logic                push;

  assign credit_ok = credits != '0;
  assign q_empty   = ~rq_vld[0];

  assign head       = q_empty ? ns : rq[0];
  assign head_valid = q_empty ? c_valid : 1'b1;
  assign head_ready = q_empty ? ns_ready : rq_ready[0];

  assign next_parity = rq_vld[1] ? rq[1].parity : ns.parity;
  assign next_cols   = rq_vld[1] ? rq[1].cols : ns.cols;
  assign next_valid = rq_vld[1] | (rq_vld[0] & c_valid);
  assign next_ready = rq_vld[1] ? rq_ready[1] : ns_ready;

  assign go = head_valid & head_ready &
              ~(|(slot_banks(head.parity, head.cols) & bank_claim)) &
              (head.slot | credit_ok);

  assign pop  = go & ~q_empty;
  assign push = ns_valid & ~(go & q_empty);

  // ---------------------------------------------------------------------------
  // Bank reads and next use
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int C = b % BANK_COLS;

    assign bank_rd_addr[b] = {head.set[C], head.way[C], head.line};
  end

  assign bank_rd_en = go ? slot_banks(head.parity, head.cols) : '0;

`ifdef RFE_LP
  // The head's banks whether or not it goes, from registers alone: go ends
  // the issue loop and is too late for a clock gate's enable. A queued head
  // whose wait bits are set never goes in this cycle: its wait can end only
  // with the last beat of a fill, whose claim holds one of the head's banks
  // (a_wait_no_go). A first slot without a credit waits too.
  logic queue_may_go;
  logic stage_c_may_go;

  assign queue_may_go   = rq_vld[0] && rq_wait[0] == '0 && (rq[0].slot || credit_ok);
  assign stage_c_may_go = !rq_vld[0] && c_valid && (ns.slot || credit_ok);
  assign bank_may_read  = queue_may_go   ? slot_banks(rq[0].parity, rq[0].cols) :
                          stage_c_may_go ? slot_banks(ns.parity, ns.cols)       : '0;
`endif

  // Only a ready slot may keep a fill off its banks: a slot that waits for a
  // fill must let that fill claim the bank.
  always_comb begin
    if (go) begin
      bank_next_use = (next_valid && next_ready) ? slot_banks(next_parity, next_cols) : '0;
    end else begin
      bank_next_use = (head_valid && head_ready) ? slot_banks(head.parity, head.cols) : '0;
    end
  end

  always_comb begin
    iss           = '0;
    iss.valid     = go;
    iss.ack       = head.ack;
    iss.map_idx   = head.map_idx;
    iss.slot      = head.slot;
    iss.last_slot = head.last_slot;
    iss.parity    = head.parity;
    iss.sb        = head.sb;
  end

  // ---------------------------------------------------------------------------
  // Queue update
  // ---------------------------------------------------------------------------

  // The new slot is written into the first free place whether or not it is
  // pushed: only the valid bit waits for the stall decision.
  slot_t [ROWQ_DEPTH-1:0]                     base;
  logic  [ROWQ_DEPTH-1:0][TRK_ENTRIES-1:0]    base_wait;
  logic  [ROWQ_DEPTH-1:0]                     base_vld;
  logic  [ROWQ_DEPTH-1:0]                     put;
  logic  [ROWQ_DEPTH-1:0]                     free;

  always_comb begin
    for (int i = 0; i < ROWQ_DEPTH; i++) begin
      if (pop) begin
        base[i]      = (i < ROWQ_DEPTH - 1) ? rq[i+1] : rq[i];
        base_wait[i] = (i < ROWQ_DEPTH - 1) ? rq_wait[i+1] : rq_wait[i];
        base_vld[i]  = (i < ROWQ_DEPTH - 1) ? rq_vld[i+1] : 1'b0;
      end else begin
        base[i]      = rq[i];
        base_wait[i] = rq_wait[i];
        base_vld[i]  = rq_vld[i];
      end
    end
    for (int i = 0; i < ROWQ_DEPTH; i++) begin
      free[i] = ~base_vld[i] & ((i == 0) || base_vld[i-1]);
      put[i]  = push & free[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_vld  <= '0;
      rq_wait <= '0;
    end else begin
      for (int i = 0; i < ROWQ_DEPTH; i++) begin
        rq_vld[i]  <= base_vld[i] | put[i];
        rq_wait[i] <= (free[i] ? ns_wait : base_wait[i]) & ~cpl_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWQ_DEPTH; i++) begin
      rq[i] <= free[i] ? ns : base[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Credits and the second slot
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_W'(OUT_CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(go && !head.slot) + CREDIT_W'(out_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending <= 1'b0;
    end else if (go) begin
      second_pending <= ~head.last_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_no_read_claim: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    (bank_rd_en & bank_claim) == '0);

  a_queue_room: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    push |-> (put != '0));

  a_credits: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    credits <= CREDIT_W'(OUT_CREDITS));

  // a two-slot row issues its slots back to back, in order
  a_slot_order: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    go |-> (head.slot == second_pending));

  // a ready new slot is never stalled while the queue has room
  a_ready_enters: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    (c_valid && ns_ready && !q_full) |-> ns_valid);

  a_ready_wait: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    ns_valid |-> (ns_ready == (ns_wait == '0)));

`ifdef RFE_LP
  a_read_may: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    (bank_rd_en & ~bank_may_read) == '0);

  a_wait_no_go: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    (rq_vld[0] && rq_wait[0] != '0) |-> !go);
`endif

endmodule
