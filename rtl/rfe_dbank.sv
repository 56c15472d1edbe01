// -----------------------------------------------------------------------------
// rfe_dbank.sv : data bank, fill claim and read register
// -----------------------------------------------------------------------------

module rfe_dbank
  import rfe_pkg::*;
(
  // clock and reset
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // row read from issue, in the cycle before the macro edge
  input  logic               rd_en,
  input  logic [DADDR_W-1:0] rd_addr,
  input  logic               next_use,
`ifdef RFE_LP
  input  logic               may_read,
`endif

  // fill write
  input  logic               wr_req,
  input  logic [DADDR_W-1:0] wr_addr,
  input  logic [LINE_W-1:0]  wr_data,
  output logic               claim,

  // read register to the crossbar
  output logic [LINE_W-1:0]  rd_data
);

  // ---------------------------------------------------------------------------
  // Fill claim
  // ---------------------------------------------------------------------------

  // A fill takes only a cycle that the next row does not use. The fill path
  // drops its request one cycle after the grant, so a claim is never followed
  // by a second one for the same beat.
  logic claim_next;

  assign claim_next = wr_req & ~next_use & ~claim;

  always_ff @(posedge clk) begin
    if (rst) begin
      claim <= 1'b0;
    end else begin
      claim <= claim_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro pair
  // ---------------------------------------------------------------------------

  // ce low on idle cycles: the macro output is then unknown and never used
  logic               mem_ce;
  logic               mem_we;
  logic [DADDR_W-1:0] mem_addr;
  logic [LINE_W-1:0]  mem_rdata;

  assign mem_ce   = rd_en | claim;
  assign mem_we   = claim;
  assign mem_addr = claim ? wr_addr : rd_addr;

`ifdef RFE_LP
  // Both macros of the bank see an edge only where the head may read the
  // bank or a fill beat has claimed it. ce, we and the address stay exact.
  logic gate_en;
  logic mem_clk;

  assign gate_en = may_read | claim;

  rfe_icg u_icg_mem (
    .clk     (clk),
    .en      (gate_en),
    .scan_en (scan_en),
    .gclk    (mem_clk)
  );
`endif

  rfe_datamem u_mem (
`ifdef RFE_LP
    .clk   (mem_clk),
`else
    .clk   (clk),
`endif
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (wr_data),
    .rdata (mem_rdata)
  );

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------

  // read issued at the last edge
  logic rd_done;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_done <= 1'b0;
    end else begin
      rd_done <= rd_en;
    end
  end

  rfe_icg u_icg_read (
    .clk     (clk),
    .en      (rd_done),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= mem_rdata;
  end

  // ---------------------------------------------------------------------------
  // Protocol
  // ---------------------------------------------------------------------------

  // issue treats a claimed bank as busy
  read_not_claimed: assert property (@(posedge clk) disable iff (rst || $sampled(rst)) !(rd_en && claim));

`ifdef RFE_LP
  // a macro access always finds its gate open
  gate_open_on_ce: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    mem_ce |-> (gate_en || scan_en));

  // the read register takes the macro output only in the cycle after a read
  read_after_edge: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    rd_done |-> $past(gate_en && mem_ce && !mem_we));
`endif

endmodule
