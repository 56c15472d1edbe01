// -----------------------------------------------------------------------------
// rfe_out.sv : output stage, row assembly, FIFO and row link
// -----------------------------------------------------------------------------

module rfe_out
  import rfe_pkg::*;
(
  // clock and reset
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_port_n,
  input  logic               scan_en,

  // slot lanes from the crossbar
  input  logic               xo_valid,
  input  logic               xo_last,
  input  logic [LANES-1:0]   xo_mask,
  input  logic [ROW_W-1:0]   xo_data,
  input  logic [SB_W-1:0]    xo_sb,

  // rows out (east)
  output logic               row_valid,
  input  logic               row_ready,
  output logic [ROW_W-1:0]   row_data,
  output logic [SB_W-1:0]    row_sb,

  // output credit to issue
  output logic               credit,

  // status
  output logic               idle
);

  // The link register and the skid register hold two complete rows, the FIFO
  // the other credited ones, so that no credited row ever finds the FIFO full.
  localparam int FIFO_DEPTH = OUT_CREDITS - 2;
  localparam int PTR_W      = $clog2(FIFO_DEPTH);
  localparam int COUNT_W    = $clog2(FIFO_DEPTH + 1);

  typedef struct packed {
    logic [SB_W-1:0]  sb;
    logic [ROW_W-1:0] data;
  } row_t;

  // ---------------------------------------------------------------------------
  // Row register
  // ---------------------------------------------------------------------------

  // Holds the lanes of a row's first slot; the last slot merges with it by
  // mask on its way to the FIFO or the link.
  logic [LANES-1:0][SAMPLE_W-1:0] slot_lanes;
  logic [LANES-1:0][SAMPLE_W-1:0] part_lanes;
  logic [LANES-1:0][SAMPLE_W-1:0] merged_lanes;
  logic                           part_valid;

  assign slot_lanes = xo_data;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    always_ff @(posedge clk) begin
      if (xo_valid && !xo_last && xo_mask[i]) begin
        part_lanes[i] <= slot_lanes[i];
      end
    end

    assign merged_lanes[i] = xo_mask[i] ? slot_lanes[i] : part_lanes[i];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else if (xo_valid) begin
      part_valid <= ~xo_last;
    end
  end

  logic in_valid;
  row_t in_row;

  assign in_valid    = xo_valid & xo_last;
  assign in_row.sb   = xo_sb;
  assign in_row.data = merged_lanes;

  // ---------------------------------------------------------------------------
  // Output FIFO, bypassed when empty
  // ---------------------------------------------------------------------------

  row_t [FIFO_DEPTH-1:0] fifo_row;
  logic [PTR_W-1:0]      wr_ptr;
  logic [PTR_W-1:0]      rd_ptr;
  logic [COUNT_W-1:0]    count;
  logic                  fifo_empty;
  logic                  fifo_full;
  logic                  fifo_push;
  logic                  fifo_pop;

  // head of the FIFO, or the new row when it is empty
  logic                  up_valid;
  logic                  up_ready;
  logic                  up_fire;
  row_t                  up_row;

  assign fifo_full = (count == COUNT_W'(FIFO_DEPTH));

  // rd_ptr never passes the last entry; the clamp keeps the read inside the
  // array for every value that the register can hold.
  logic [PTR_W-1:0]      rd_index;

  assign rd_index = (rd_ptr > PTR_W'(FIFO_DEPTH - 1)) ? PTR_W'(FIFO_DEPTH - 1) : rd_ptr;

  assign up_valid = fifo_empty ? in_valid : 1'b1;
  assign up_row   = fifo_empty ? in_row : fifo_row[rd_index];
  assign up_fire  = up_valid & up_ready;

  assign fifo_push = in_valid & ~(fifo_empty & up_ready);
  assign fifo_pop  = ~fifo_empty & up_ready;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic entry_clk;
    row_t entry_row;

    rfe_icg u_icg_entry (
      .clk     (clk),
      .en      (fifo_push && (wr_ptr == PTR_W'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_row <= in_row;
    end

    assign fifo_row[e] = entry_row;
  end

  // The empty flag is a register of its own: it selects the bypass for all
  // 336 bits, and a compare of the count would sit before that fan-out.
  logic [COUNT_W-1:0] count_next;

  assign count_next = count + COUNT_W'(fifo_push) - COUNT_W'(fifo_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      count      <= '0;
      fifo_empty <= 1'b1;
    end else begin
      if (fifo_push) begin
        wr_ptr <= (wr_ptr == PTR_W'(FIFO_DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
      end
      if (fifo_pop) begin
        rd_ptr <= (rd_ptr == PTR_W'(FIFO_DEPTH - 1)) ? '0 : rd_ptr + 1'b1;
      end
      count      <= count_next;
      fifo_empty <= (count_next == '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer and link register
  // ---------------------------------------------------------------------------

  // row_ready reaches only the link register's load, the skid valid bit and
  // the credit flop. The FIFO side sees the registered skid state alone.
  logic skid_valid;
  row_t skid_row;
  logic link_load;

  assign up_ready  = ~skid_valid;
  assign link_load = ~row_valid | row_ready;

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_row <= up_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~link_load;
    end else begin
      skid_valid <= up_fire & ~link_load;
    end
  end

  // row_valid takes the port reset directly: low after every edge that samples
  // it low, before the registered reset has reached the rest of the unit.
  always_ff @(posedge clk) begin
    if (!rst_port_n || rst) begin
      row_valid <= 1'b0;
    end else if (link_load) begin
      row_valid <= skid_valid | up_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (link_load) begin
      row_data <= skid_valid ? skid_row.data : up_row.data;
      row_sb   <= skid_valid ? skid_row.sb : up_row.sb;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= row_valid & row_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign idle = ~part_valid & fifo_empty & ~skid_valid & ~row_valid;

  // ---------------------------------------------------------------------------
  // Protocol
  // ---------------------------------------------------------------------------

  // issue spends a credit for every row, so the FIFO is never written full
  fifo_not_full: assert property (@(posedge clk) disable iff (rst || $sampled(rst)) !(fifo_push && fifo_full));

  // Nothing comes between the two slots of a row. A gap between them is
  // harmless: the row register holds the first slot until the last arrives.
  nothing_between_slots: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    part_valid && xo_valid |-> xo_last);

endmodule
