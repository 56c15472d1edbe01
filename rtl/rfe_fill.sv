// -----------------------------------------------------------------------------
// rfe_fill.sv : fill input register, beat buffer and bank write
// -----------------------------------------------------------------------------

module rfe_fill
  import rfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               rst_port_n,

  // fill link (west)
  input  logic                               fill_valid,
  output logic                               fill_ready,
  input  logic [TRK_W-1:0]                   fill_id,
  input  logic [1:0]                         fill_beat,
  input  logic [LINE_W-1:0]                  fill_data,

  // tracker entry of the beat in the input register
  output logic [TRK_W-1:0]                   qry_id,
  input  logic                               qry_live,
  input  logic [$clog2(BANKS)-1:0]           qry_bank,
  input  logic [SET_W-1:0]                   qry_set,
  input  logic                               qry_way,

  // data banks
  output logic [BANKS-1:0]                   bank_wr_req,
  output logic [DADDR_W-1:0]                 bank_wr_addr,
  output logic [LINE_W-1:0]                  bank_wr_data,
  input  logic [BANKS-1:0]                   bank_claim,

  // beat written, to the tracker
  output logic                               wr_fire,
  output logic [TRK_W-1:0]                   wr_id,
  output logic [1:0]                         wr_beat,

  output logic                               idle
);

  localparam int BANK_W    = $clog2(BANKS);
  localparam int FILL_BUF  = 4;
  localparam int PTR_W     = $clog2(FILL_BUF);
  localparam int COUNT_W   = $clog2(FILL_BUF + 1);

  // ---------------------------------------------------------------------------
  // West-edge input register
  // ---------------------------------------------------------------------------

  logic                in_valid;
  logic [TRK_W-1:0]    in_id;
  logic [1:0]          in_beat;
  logic [LINE_W-1:0]   in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fill_valid & fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_id   <= fill_id;
    in_beat <= fill_beat;
    in_data <= fill_data;
  end

  assign qry_id = in_id;

  // ---------------------------------------------------------------------------
  // Beat buffer
  // ---------------------------------------------------------------------------

  // A beat whose entry is free (or whose miss has not left) is dropped here.
  logic [FILL_BUF-1:0][TRK_W-1:0]   buf_id;
  logic [FILL_BUF-1:0][1:0]         buf_beat;
  logic [FILL_BUF-1:0][BANK_W-1:0]  buf_bank;
  logic [FILL_BUF-1:0][SET_W-1:0]   buf_set;
  logic [FILL_BUF-1:0]              buf_way;
  logic [FILL_BUF-1:0][LINE_W-1:0]  buf_data;
  logic [PTR_W-1:0]                 wr_ptr;
  logic [PTR_W-1:0]                 rd_ptr;
  logic [COUNT_W-1:0]               count;
  logic [COUNT_W-1:0]               count_next;
  logic                             push;
  logic                             head_valid;
  logic [BANK_W-1:0]                head_bank;

  assign push       = in_valid & qry_live;
  assign head_valid = count != '0;
  assign head_bank  = buf_bank[rd_ptr];
  assign count_next = count + COUNT_W'(push) - COUNT_W'(wr_fire);

  always_ff @(posedge clk) begin
    if (push) begin
      buf_id[wr_ptr]   <= in_id;
      buf_beat[wr_ptr] <= in_beat;
      buf_bank[wr_ptr] <= qry_bank;
      buf_set[wr_ptr]  <= qry_set;
      buf_way[wr_ptr]  <= qry_way;
      buf_data[wr_ptr] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      wr_ptr <= wr_ptr + PTR_W'(push);
      rd_ptr <= rd_ptr + PTR_W'(wr_fire);
      count  <= count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // fill_ready
  // ---------------------------------------------------------------------------

  // Registered from the free count, keeping room for the beat that may sit in
  // the input register and the beat that may be accepted while ready is high.
  always_ff @(posedge clk) begin
    if (!rst_port_n || rst) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= (count_next + COUNT_W'(fill_ready)) <= COUNT_W'(FILL_BUF - 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Bank write of the oldest beat
  // ---------------------------------------------------------------------------

  // The oldest beat requests its bank until the bank's claim flop is high; the
  // bank writes it at the end of that cycle, when it leaves the buffer.
  for (genvar b = 0; b < BANKS; b++) begin : g_req
    assign bank_wr_req[b] = head_valid & (head_bank == BANK_W'(b));
  end

  assign bank_wr_addr = {buf_set[rd_ptr], buf_way[rd_ptr], buf_beat[rd_ptr]};
  assign bank_wr_data = buf_data[rd_ptr];

  assign wr_fire = head_valid & bank_claim[head_bank];
  assign wr_id   = buf_id[rd_ptr];
  assign wr_beat = buf_beat[rd_ptr];

  assign idle = ~in_valid & ~head_valid;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_no_overflow: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    count_next <= COUNT_W'(FILL_BUF));

  // claims only where a beat asked for the bank
  a_claim_req: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    (bank_claim & ~bank_wr_req) == '0);

endmodule
