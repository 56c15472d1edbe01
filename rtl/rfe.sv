// -----------------------------------------------------------------------------
// rfe.sv : reference fetch engine, top level
// -----------------------------------------------------------------------------

module rfe
  import rfe_pkg::*;
(
  // clock and reset
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // command in (north)
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [CMD_W-1:0]       cmd_data,

  // rows out (east)
  output logic                   row_valid,
  input  logic                   row_ready,
  output logic [ROW_W-1:0]       row_data,
  output logic [SB_W-1:0]        row_sb,

  // fill in (west)
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [TRK_W-1:0]       fill_id,
  input  logic [1:0]             fill_beat,
  input  logic [LINE_W-1:0]      fill_data,

  // miss out (west)
  output logic                   miss_valid,
  input  logic                   miss_ready,
  output logic [MISS_W-1:0]      miss_data,

  // scan (south)
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // Registered once here before it fans out. The links' valid and ready flops
  // take core_rst_n directly, so that no link moves in any cycle of reset.
  logic rst;

  always_ff @(posedge core_clk) begin
    rst <= ~core_rst_n;
  end

  // Chains are stitched after placement; the scan-out ports are driven then.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Unit boundaries
  // ---------------------------------------------------------------------------

  // front end to splitter
  logic                  cache_inval;
  logic                  fp_valid;
  logic                  fp_ready;
  fp_t                   fp;

  // splitter to tag lookup
  logic                  lk_valid;
  logic                  lk_ready;
  lookup_t               lk;

  // splitter to crossbar lane map
  logic                  map_we;
  logic [1:0]            map_widx;
  lane_map_t             map_wdata;
  logic                  map_free;

  // issue to data banks and crossbar
  logic [BANKS-1:0]      bank_rd_en;
  logic [BANKS-1:0][DADDR_W-1:0] bank_rd_addr;
  logic [BANKS-1:0]      bank_next_use;
  issue_t                iss;
`ifdef RFE_LP
  logic [BANKS-1:0]      bank_may_read;
`endif

  // fill path to data banks
  logic [BANKS-1:0]      bank_wr_req;
  logic [DADDR_W-1:0]    bank_wr_addr;
  logic [LINE_W-1:0]     bank_wr_data;
  logic [BANKS-1:0]      bank_claim;

  // data banks to crossbar
  logic [BANKS-1:0][LINE_W-1:0] bank_rd_data;

  // crossbar to output
  logic                  xo_valid;
  logic                  xo_last;
  logic [LANES-1:0]      xo_mask;
  logic [ROW_W-1:0]      xo_data;
  logic [SB_W-1:0]       xo_sb;

  // output credits and idle state for configuration packets
  logic                  out_credit;
  logic                  back_idle;
  logic                  split_idle;
  logic                  xbar_idle;
  logic                  out_idle;
  logic                  engine_idle;

  assign engine_idle = split_idle & back_idle & xbar_idle & out_idle;

  // ---------------------------------------------------------------------------
  // Command front end and footprint
  // ---------------------------------------------------------------------------

  rfe_cmd u_cmd (
    .clk          (core_clk),
    .rst          (rst),
    .rst_port_n   (core_rst_n),
    .scan_en      (scan_en),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .engine_idle  (engine_idle),
    .inval        (cache_inval),
    .fp_valid     (fp_valid),
    .fp_ready     (fp_ready),
    .fp           (fp)
  );

  // ---------------------------------------------------------------------------
  // Footprint splitter
  // ---------------------------------------------------------------------------

  rfe_split u_split (
    .clk          (core_clk),
    .rst          (rst),
    .fp_valid     (fp_valid),
    .fp_ready     (fp_ready),
    .fp           (fp),
    .lk_valid     (lk_valid),
    .lk_ready     (lk_ready),
    .lk           (lk),
    .map_we       (map_we),
    .map_widx     (map_widx),
    .map_wdata    (map_wdata),
    .map_free     (map_free),
    .idle         (split_idle)
  );

  // ---------------------------------------------------------------------------
  // Tag lookup, miss tracker, row queue and issue, fill path
  // ---------------------------------------------------------------------------

  // compared lookup (E5)
  logic                               cmp_valid;
  lookup_t                            cmp_lk;
  logic [BANK_COLS-1:0]               cmp_hit;
  logic [BANK_COLS-1:0]               cmp_hit_way;
  logic [BANK_COLS-1:0][WAYS-1:0]     cmp_way_valid;
  logic [BANK_COLS-1:0]               cmp_repl;

  // tracker decision
  logic                               trk_stall;
  logic [BANK_COLS-1:0]               trk_alloc_req;
  logic [BANK_COLS-1:0]               trk_way;
  logic [BANK_COLS-1:0]               trk_alloc_way;
  logic                               trk_ready;
  logic [BANK_COLS-1:0][SET_W-1:0]    trk_set;
  logic                               trk_enter;
  logic [TRK_ENTRIES-1:0]             trk_wait;

  // row queue holds
  logic                               rq_full;
  logic [BANK_COLS-1:0][WAYS-1:0]     rq_held;

  // fill completion
  logic [TRK_ENTRIES-1:0]             cpl_now;
  logic                               cpl_valid;
  logic [$clog2(BANKS)-1:0]           cpl_bank;
  logic [SET_W-1:0]                   cpl_set;
  logic                               cpl_way;

  // fill beat to tracker entry
  logic [TRK_W-1:0]                   fq_id;
  logic                               fq_live;
  logic [$clog2(BANKS)-1:0]           fq_bank;
  logic [SET_W-1:0]                   fq_set;
  logic                               fq_way;
  logic                               fw_fire;
  logic [TRK_W-1:0]                   fw_id;
  logic [1:0]                         fw_beat;

  logic                               tag_idle;
  logic                               mtrk_idle;
  logic                               issue_idle;
  logic                               fill_idle;

  assign back_idle = tag_idle & mtrk_idle & issue_idle & fill_idle;

  rfe_tag u_tag (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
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
    .clk          (core_clk),
    .rst          (rst),
    .rst_port_n   (core_rst_n),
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
    .clk           (core_clk),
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
`ifdef RFE_LP
    .bank_may_read (bank_may_read),
`endif
    .idle          (issue_idle)
  );

  rfe_fill u_fill (
    .clk          (core_clk),
    .rst          (rst),
    .rst_port_n   (core_rst_n),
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
  // Data banks
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rfe_dbank u_dbank (
      .clk        (core_clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .rd_en      (bank_rd_en[b]),
      .rd_addr    (bank_rd_addr[b]),
      .next_use   (bank_next_use[b]),
`ifdef RFE_LP
      .may_read   (bank_may_read[b]),
`endif
      .wr_req     (bank_wr_req[b]),
      .wr_addr    (bank_wr_addr),
      .wr_data    (bank_wr_data),
      .claim      (bank_claim[b]),
      .rd_data    (bank_rd_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Reassembly crossbar
  // ---------------------------------------------------------------------------

  rfe_xbar u_xbar (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .iss          (iss),
    .bank_rd_data (bank_rd_data),
    .map_we       (map_we),
    .map_widx     (map_widx),
    .map_wdata    (map_wdata),
    .map_free     (map_free),
    .xo_valid     (xo_valid),
    .xo_last      (xo_last),
    .xo_mask      (xo_mask),
    .xo_data      (xo_data),
    .xo_sb        (xo_sb),
    .idle         (xbar_idle)
  );

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  rfe_out u_out (
    .clk          (core_clk),
    .rst          (rst),
    .rst_port_n   (core_rst_n),
    .scan_en      (scan_en),
    .xo_valid     (xo_valid),
    .xo_last      (xo_last),
    .xo_mask      (xo_mask),
    .xo_data      (xo_data),
    .xo_sb        (xo_sb),
    .row_valid    (row_valid),
    .row_ready    (row_ready),
    .row_data     (row_data),
    .row_sb       (row_sb),
    .credit       (out_credit),
    .idle         (out_idle)
  );

endmodule
