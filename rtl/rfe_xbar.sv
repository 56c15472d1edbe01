// -----------------------------------------------------------------------------
// rfe_xbar.sv : reassembly crossbar, bank lines to output lanes
// -----------------------------------------------------------------------------

module rfe_xbar
  import rfe_pkg::*;
(
  // clock and reset
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // issue slot, in the cycle before the macro edge
  input  issue_t                        iss,

  // bank read registers
  input  logic [BANKS-1:0][LINE_W-1:0]  bank_rd_data,

  // lane map from the splitter
  input  logic                          map_we,
  input  logic [1:0]                    map_widx,
  input  lane_map_t                     map_wdata,
  output logic                          map_free,

  // slot lanes to the output stage
  output logic                          xo_valid,
  output logic                          xo_last,
  output logic [LANES-1:0]              xo_mask,
  output logic [ROW_W-1:0]              xo_data,
  output logic [SB_W-1:0]               xo_sb,

  // status
  output logic                          idle
);

  typedef logic [LINE_SAMPLES-1:0][SAMPLE_W-1:0] line_t;

  // ---------------------------------------------------------------------------
  // E6 and E7: issue slot beside the macro read
  // ---------------------------------------------------------------------------

  issue_t iss6;
  issue_t iss7;

  always_ff @(posedge clk) begin
    iss6 <= iss;
    iss7 <= iss6;
    if (rst) begin
      iss6.valid <= 1'b0;
      iss7.valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane map table
  // ---------------------------------------------------------------------------

  // Lane selects and, with fewer reads than bank columns, the column of each
  // port. Both are read at E8, by the slot beside the read registers.
  lane_sel_t [MAP_ENTRIES-1:0][LANES-1:0] lane_table;
  lane_sel_t [LANES-1:0]                  lane7;
  logic      [MAP_ENTRIES-1:0]            map_clk;

  for (genvar e = 0; e < MAP_ENTRIES; e++) begin : g_map
    lane_sel_t [LANES-1:0] entry_lane;

    rfe_icg u_icg_map (
      .clk     (clk),
      .en      (map_we && (map_widx == e)),
      .scan_en (scan_en),
      .gclk    (map_clk[e])
    );

    always_ff @(posedge map_clk[e]) begin
      entry_lane <= map_wdata.lane;
    end

    assign lane_table[e] = entry_lane;
  end

  assign lane7 = lane_table[iss7.map_idx];

  // The splitter may rewrite the entry once the command's last row has been
  // registered past the table read.
  always_ff @(posedge clk) begin
    if (rst) begin
      map_free <= 1'b0;
    end else begin
      map_free <= iss7.valid & ~iss7.ack & iss7.last_slot & iss7.sb[2];
    end
  end

  // ---------------------------------------------------------------------------
  // E8: bank line of each crossbar port
  // ---------------------------------------------------------------------------

  line_t [RFE_READS-1:0] port_line;

  if (RFE_READS == BANK_COLS) begin : g_port_fixed
    // port p is bank column p; the tile-row parity picks north or south
    for (genvar p = 0; p < RFE_READS; p++) begin : g_port
      assign port_line[p] = iss7.parity ? bank_rd_data[BANK_COLS + p] : bank_rd_data[p];
    end
  end else begin : g_port_mapped
    // port p reads the column that the lane map names for this slot
    logic [MAP_ENTRIES-1:0][1:0][RFE_READS-1:0][1:0] col_table;
    logic [1:0][RFE_READS-1:0][1:0]                  col7;

    for (genvar e = 0; e < MAP_ENTRIES; e++) begin : g_map
      logic [1:0][RFE_READS-1:0][1:0] entry_col;

      always_ff @(posedge map_clk[e]) begin
        entry_col <= map_wdata.port_col;
      end

      assign col_table[e] = entry_col;
    end

    assign col7 = col_table[iss7.map_idx];

    for (genvar p = 0; p < RFE_READS; p++) begin : g_port
      assign port_line[p] = bank_rd_data[{iss7.parity, col7[iss7.slot][p]}];
    end
  end

  logic                  valid8;
  line_t [RFE_READS-1:0] line8;
  lane_sel_t [LANES-1:0] lane8;
  logic                  ack8;
  logic                  slot8;
  logic                  last8;
  logic [SB_W-1:0]       sb8;
  logic                  stage8_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid8 <= 1'b0;
    end else begin
      valid8 <= iss7.valid;
    end
  end

  rfe_icg u_icg_stage8 (
    .clk     (clk),
    .en      (iss7.valid),
    .scan_en (scan_en),
    .gclk    (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    line8 <= port_line;
    lane8 <= lane7;
    ack8  <= iss7.ack;
    slot8 <= iss7.slot;
    last8 <= iss7.last_slot;
    sb8   <= iss7.sb;
  end

  // ---------------------------------------------------------------------------
  // E9: port samples to output lanes
  // ---------------------------------------------------------------------------

  // A lane is written in the slot that its map names. Zero lanes are written
  // on the row's last slot, and an acknowledgement writes every lane as zero.
  logic [LANES-1:0][SAMPLE_W-1:0] lane_data;
  logic [LANES-1:0]               lane_mask;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic lane_zero;

    assign lane_zero    = ack8 | lane8[i].zero;
    assign lane_data[i] = lane_zero ? '0 : line8[lane8[i].port][lane8[i].offset];
    assign lane_mask[i] = ack8 | (lane8[i].zero ? last8 : (lane8[i].slot == slot8));
  end

  logic stage9_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      xo_valid <= 1'b0;
    end else begin
      xo_valid <= valid8;
    end
  end

  rfe_icg u_icg_stage9 (
    .clk     (clk),
    .en      (valid8),
    .scan_en (scan_en),
    .gclk    (stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    xo_data <= lane_data;
    xo_mask <= lane_mask;
    xo_last <= last8;
    xo_sb   <= sb8;
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign idle = ~iss6.valid & ~iss7.valid & ~valid8 & ~xo_valid;

  // ---------------------------------------------------------------------------
  // Protocol
  // ---------------------------------------------------------------------------

  // an acknowledgement is one slot
  ack_one_slot: assert property (@(posedge clk) disable iff (rst)
    iss6.valid && iss6.ack |-> iss6.last_slot && !iss6.slot);

  // a row's second slot follows its first, with nothing between them
  slots_back_to_back: assert property (@(posedge clk) disable iff (rst)
    iss6.valid && !iss6.last_slot |=> iss6.valid && iss6.slot && iss6.last_slot);

endmodule
