// -----------------------------------------------------------------------------
// rfe_xcheck_tb.sv : control outputs known after reset, four-state
// -----------------------------------------------------------------------------

// Every register starts unknown. From the edge after the first edge that
// samples core_rst_n low, cmd_ready, fill_ready, row_valid and miss_valid
// must be known in every cycle, row_sb whenever row_valid is high and
// miss_data whenever miss_valid is high. Data inputs are unknown whenever
// their link is not valid. The run resets a second time with misses
// outstanding, and every row and acknowledgement of the commands after that
// reset must leave; their data is the top-level bench's to check.
module rfe_xcheck_tb;
  import rfe_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WATCHDOG_CYCLES = 3000;
  localparam int ERROR_LIMIT     = 10;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   cmd_valid = 1'b0;
  logic                   cmd_ready;
  logic [CMD_W-1:0]       cmd_data = 'x;
  logic                   row_valid;
  logic                   row_ready = 1'b0;
  logic [ROW_W-1:0]       row_data;
  logic [SB_W-1:0]        row_sb;
  logic                   fill_valid = 1'b0;
  logic                   fill_ready;
  logic [TRK_W-1:0]       fill_id = 'x;
  logic [1:0]             fill_beat = 'x;
  logic [LINE_W-1:0]      fill_data = 'x;
  logic                   miss_valid;
  logic                   miss_ready = 1'b0;
  logic [MISS_W-1:0]      miss_data;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rfe dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_data   (row_data),
    .row_sb     (row_sb),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_id    (fill_id),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_data  (miss_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // func mode: 943 ps
  always begin
    #0.471 core_clk = 1'b1;
    #0.472 core_clk = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [TRK_W-1:0] id;
    logic [1:0]       beat;
  } beat_t;

  logic [CMD_W-1:0] words[$];       // command words still to send
  beat_t            beats[$];       // fill beats owed by the fabric
  int               cycle = 0;
  int               errors = 0;
  int               last_progress = 0;
  int               rows_expected = 0;
  int               acks_expected = 0;
  int               rows_seen = 0;
  int               acks_seen = 0;
  bit               checking = 0;   // reset has acted
  int               reset_edges;
  int unsigned      rng = 32'h2545_f491;

  function automatic int unsigned random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, what);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Command words
  // ---------------------------------------------------------------------------

  function automatic logic [CMD_W-1:0] desc_word(input int slot, input int width8,
                                                 input int height8, input int id);
    desc_pkt_t packet;
    packet         = '0;
    packet.op      = OP_DESC;
    packet.id      = 8'(id);
    packet.slot    = 3'(slot);
    packet.width8  = DIM8_W'(width8);
    packet.height8 = DIM8_W'(height8);
    packet.enable  = 1'b1;
    return packet;
  endfunction

  function automatic logic [CMD_W-1:0] mc_word(input int blk_x, input int blk_y,
                                               input int size, input int slot,
                                               input int comp, input int id);
    mc_cmd_t command;
    command       = '0;
    command.op    = OP_MC;
    command.id    = 8'(id);
    command.blk_x = POS_W'(blk_x);
    command.blk_y = POS_W'(blk_y);
    command.w_m1  = 4'(size - 1);
    command.h_m1  = 4'(size - 1);
    command.slot  = 3'(slot);
    command.comp  = 1'(comp);
    return command;
  endfunction

  // opcode 3 loads nothing and is acknowledged
  function automatic logic [CMD_W-1:0] empty_word(input int id);
    desc_pkt_t packet;
    packet    = '0;
    packet.op = 4'h3;
    packet.id = 8'(id);
    return packet;
  endfunction

  // Two descriptors, five commands (luma and chroma, one at the picture's
  // bottom right corner) and an empty packet: 3 acknowledgements and
  // 23 + 23 + 15 + 11 + 23 rows.
  task automatic queue_traffic();
    words.push_back(desc_word(0, 130, 68, 1));
    words.push_back(desc_word(1, 240, 136, 2));
    words.push_back(mc_word(100, 40, 16, 0, 0, 3));
    words.push_back(mc_word(1030, 530, 16, 0, 0, 4));
    words.push_back(mc_word(20, 20, 8, 1, 0, 5));
    words.push_back(mc_word(20, 20, 8, 1, 1, 6));
    words.push_back(mc_word(100, 40, 16, 0, 0, 7));
    words.push_back(empty_word(8));
    acks_expected += 3;
    rows_expected += 23 + 23 + 15 + 11 + 23;
  endtask

  // ---------------------------------------------------------------------------
  // Checks of the outputs
  // ---------------------------------------------------------------------------

  // Values read at an edge are those that the previous edge left.
  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown(cmd_ready)) begin
        fail($sformatf("cmd_ready unknown (%b)", cmd_ready));
      end
      if ($isunknown(fill_ready)) begin
        fail($sformatf("fill_ready unknown (%b)", fill_ready));
      end
      if ($isunknown(row_valid)) begin
        fail($sformatf("row_valid unknown (%b)", row_valid));
      end
      if ($isunknown(miss_valid)) begin
        fail($sformatf("miss_valid unknown (%b)", miss_valid));
      end
      if ((row_valid === 1'b1) && $isunknown(row_sb)) begin
        fail($sformatf("row %0d: row_sb unknown (%b) while row_valid is high", rows_seen + acks_seen, row_sb));
      end
      if ((miss_valid === 1'b1) && $isunknown(miss_data)) begin
        fail($sformatf("miss_data unknown (%h) while miss_valid is high", miss_data));
      end
    end
    if (!core_rst_n) begin
      checking <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Links
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    cycle++;

    if (!core_rst_n) begin
      // the reset also clears this engine's misses in the fabric
      beats.delete();
      cmd_valid  <= 1'b0;
      cmd_data   <= 'x;
      fill_valid <= 1'b0;
      fill_id    <= 'x;
      fill_beat  <= 'x;
      fill_data  <= 'x;
    end else begin
      // command link
      if (cmd_valid && (cmd_ready === 1'b1)) begin
        void'(words.pop_front());
        last_progress = cycle;
      end
      if ((words.size() != 0) && (random_word() % 4 != 0)) begin
        cmd_valid <= 1'b1;
        cmd_data  <= words[0];
      end else if (!cmd_valid || (cmd_ready === 1'b1)) begin
        cmd_valid <= 1'b0;
        cmd_data  <= 'x;
      end

      // miss link: four beats per miss, in any order
      if ((miss_valid === 1'b1) && miss_ready) begin
        for (int line = 0; line < TILE_LINES; line++) begin
          beat_t beat;
          beat.id   = miss_data[TRK_W-1:0];
          beat.beat = 2'(line);
          beats.insert(random_word() % (beats.size() + 1), beat);
        end
        last_progress = cycle;
      end
      miss_ready <= random_word() % 4 != 0;

      // fill link: an offered beat has left the queue and stays until taken
      if (fill_valid && (fill_ready === 1'b1)) begin
        last_progress = cycle;
      end
      if (fill_valid && (fill_ready !== 1'b1)) begin
        fill_valid <= 1'b1;
      end else if ((beats.size() != 0) && (random_word() % 4 != 0)) begin
        beat_t beat;
        beat = beats.pop_front();
        fill_valid <= 1'b1;
        fill_id    <= beat.id;
        fill_beat  <= beat.beat;
        fill_data  <= {5{random_word()}};
      end else begin
        fill_valid <= 1'b0;
        fill_id    <= 'x;
        fill_beat  <= 'x;
        fill_data  <= 'x;
      end

      // row link
      if ((row_valid === 1'b1) && row_ready) begin
        if (row_sb[0]) begin
          acks_seen++;
        end else begin
          rows_seen++;
        end
        last_progress = cycle;
      end
      row_ready <= random_word() % 3 != 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  task automatic reset_for(input int edges);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    words.delete();
    repeat (edges) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  initial begin
    // First reset, from the unknown start: one edge unless +reset_edges=N.
    // The shortest reset leaves a valid bit that lacks its reset, behind one
    // that has it, unknown after the reset.
    if (!$value$plusargs("reset_edges=%d", reset_edges)) begin
      reset_edges = 1;
    end
    repeat (reset_edges) @(negedge core_clk);
    core_rst_n = 1'b1;

    // traffic, then a reset with misses outstanding
    queue_traffic();
    repeat (60) @(negedge core_clk);
    reset_for(3);
    rows_expected = 0;
    acks_expected = 0;
    rows_seen     = 0;
    acks_seen     = 0;

    // traffic again; every row must leave
    queue_traffic();
    last_progress = cycle;
    while ((rows_seen < rows_expected) || (acks_seen < acks_expected)) begin
      @(negedge core_clk);
      if (cycle - last_progress > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: %0d of %0d rows and %0d of %0d acknowledgements after the second reset",
                       rows_seen, rows_expected, acks_seen, acks_expected));
        break;
      end
    end
    if ((rows_seen != rows_expected) || (acks_seen != acks_expected)) begin
      fail($sformatf("%0d rows and %0d acknowledgements, expected %0d and %0d",
                     rows_seen, acks_seen, rows_expected, acks_expected));
    end

    $display("xcheck: %0d cycles, %0d rows and %0d acknowledgements after the second reset",
             cycle, rows_seen, acks_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
