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

  localparam int BANK_W = $clog2(BANKS);

  typedef logic [LINE_SAMPLES-1:0][SAMPLE_W-1:0] line_t;

  // ---------------------------------------------------------------------------
  // Lane map table
  // ---------------------------------------------------------------------------

  lane_sel_t [MAP_ENTRIES-1:0][LANES-1:0] lane_table;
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

  // ---------------------------------------------------------------------------
  // E6: issue slot at the macro edge
  // ---------------------------------------------------------------------------

  issue_t iss6;

  always_ff @(posedge clk) begin
    iss6 <= iss;
    if (rst) begin
      iss6.valid <= 1'b0;
    end
  end

  // bank read by each crossbar port in this slot
  logic [RFE_READS-1:0][BANK_W-1:0] port_bank;

  if (RFE_READS == BANK_COLS) begin : g_port_fixed
    // port p is bank column p; the tile-row parity picks north or south
    for (genvar p = 0; p < RFE_READS; p++) begin : g_port
      assign port_bank[p] = {iss6.parity, 2'(p)};
    end
  end else begin : g_port_mapped
    // port p reads the column that the lane map names for this slot
    logic [MAP_ENTRIES-1:0][1:0][RFE_READS-1:0][1:0] col_table;

    for (genvar e = 0; e < MAP_ENTRIES; e++) begin : g_map
      logic [1:0][RFE_READS-1:0][1:0] entry_col;

      always_ff @(posedge map_clk[e]) begin
        entry_col <= map_wdata.port_col;
      end

      assign col_table[e] = entry_col;
    end

    for (genvar p = 0; p < RFE_READS; p++) begin : g_port
      assign port_bank[p] = {iss6.parity, col_table[iss6.map_idx][iss6.slot][p]};
    end
  end

  // ---------------------------------------------------------------------------
  // E7: beside the bank read registers
  // ---------------------------------------------------------------------------

  // Each port's bank select is its own register, so that one select drives one
  // port's 160 multiplexers at E8. The lane map entry is therefore read from
  // E6 on and must be written by the first row's E6 edge.
  logic                             valid7;
  logic                             ack7;
  logic [1:0]                       map_idx7;
  logic                             slot7;
  logic                             last7;
  logic [SB_W-1:0]                  sb7;
  logic [RFE_READS-1:0][BANK_W-1:0] bank7;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid7 <= 1'b0;
    end else begin
      valid7 <= iss6.valid;
    end
  end

  always_ff @(posedge clk) begin
    ack7     <= iss6.ack;
    map_idx7 <= iss6.map_idx;
    slot7    <= iss6.slot;
    last7    <= iss6.last_slot;
    sb7      <= iss6.sb;
    bank7    <= port_bank;
  end

  // The splitter may rewrite the entry once the command's last row has been
  // registered past the table read.
  always_ff @(posedge clk) begin
    if (rst) begin
      map_free <= 1'b0;
    end else begin
      map_free <= valid7 & ~ack7 & last7 & sb7[2];
    end
  end

  // ---------------------------------------------------------------------------
  // E8: bank line of each crossbar port
  // ---------------------------------------------------------------------------

  line_t [RFE_READS-1:0] port_line;

  for (genvar p = 0; p < RFE_READS; p++) begin : g_line
    assign port_line[p] = bank_rd_data[bank7[p]];
  end

  // An acknowledgement reads no bank: every lane becomes a zero lane here,
  // which keeps the acknowledgement off the E9 select path.
  lane_sel_t [LANES-1:0] lane7;
  lane_sel_t [LANES-1:0] lane_next;

  assign lane7 = lane_table[map_idx7];

  for (genvar i = 0; i < LANES; i++) begin : g_lane_next
    always_comb begin
      lane_next[i] = lane7[i];
      lane_next[i].zero = lane7[i].zero | ack7;
    end
  end

  logic                  valid8;
  line_t [RFE_READS-1:0] line8;
  lane_sel_t [LANES-1:0] lane8;
  logic                  slot8;
  logic                  last8;
  logic [SB_W-1:0]       sb8;
  logic                  stage8_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid8 <= 1'b0;
    end else begin
      valid8 <= valid7;
    end
  end

  rfe_icg u_icg_stage8 (
    .clk     (clk),
    .en      (valid7),
    .scan_en (scan_en),
    .gclk    (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    line8 <= port_line;
    lane8 <= lane_next;
    slot8 <= slot7;
    last8 <= last7;
    sb8   <= sb7;
  end

  // ---------------------------------------------------------------------------
  // E9: port samples to output lanes
  // ---------------------------------------------------------------------------

  // A lane is written in the slot that its map names; zero lanes are written
  // on the row's last slot.
  logic [LANES-1:0][SAMPLE_W-1:0] lane_data;
  logic [LANES-1:0]               lane_mask;

  // With three reads a port number of 3 never comes from the map; it is
  // folded onto the last port so that no select reads past the lines.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [1:0] port;
    assign port         = (lane8[i].port > 2'(RFE_READS - 1)) ? 2'(RFE_READS - 1) : lane8[i].port;
    assign lane_data[i] = lane8[i].zero ? '0 : line8[port][lane8[i].offset];
    assign lane_mask[i] = lane8[i].zero ? last8 : (lane8[i].slot == slot8);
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

  assign idle = ~iss6.valid & ~valid7 & ~valid8 & ~xo_valid;

  // ---------------------------------------------------------------------------
  // Protocol
  // ---------------------------------------------------------------------------

  // an acknowledgement is one slot
  ack_one_slot: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    iss6.valid && iss6.ack |-> iss6.last_slot && !iss6.slot);

  // a row has at most two slots
  second_slot_last: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
    iss6.valid && iss6.slot |-> iss6.last_slot);

endmodule
