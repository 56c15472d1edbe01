// -----------------------------------------------------------------------------
// rfe_pkt_wait_tb.sv : a configuration packet's wait, seen at the ports
// -----------------------------------------------------------------------------
//
// A configuration packet waits in the front end until every row and
// acknowledgement of the words accepted before it has left on row_* and no
// miss is outstanding, and then loads (interface, sections 4 and 8). The input
// register holds one word, and cmd_ready is high only in a cycle in which it
// is empty (specification, front end, section 1.1). So the word behind a
// packet transfers on cmd_* no earlier than the second edge after the edge at
// which the last row or acknowledgement of the earlier words left: the packet
// loads at an edge after that one, and the register takes the next word at
// the edge after the load at the earliest. The bench checks this at every word
// behind a packet, and every row and acknowledgement against the reference
// model (interface, section 6).
//
// Runs (+test=NAME, +seed=N):
//   held_row  the last row of every command stays on row_* for 40 cycles
//   held_ack  every acknowledgement stays on row_* for 40 cycles; packets
//             come in pairs, so the second waits on the first's
//   stream    row_ready always high; the check is then the edge count alone
//   random    random words, row_ready and miss_ready, holds of 10 to 60
//             cycles on row_*
//
// Commands use slots 0 and 1, whose pictures never change in a run. The
// descriptor packets between them name slots 2 to 7, which no command reads,
// so that the fabric's samples never depend on a packet's timing.

module rfe_pkt_wait_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rfe_pkg::*;
  import rfe_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;

  logic                   cmd_valid = 1'b0;
  logic                   cmd_ready;
  logic [CMD_W-1:0]       cmd_data = '0;

  logic                   row_valid;
  logic                   row_ready = 1'b0;
  logic [ROW_W-1:0]       row_data;
  logic [SB_W-1:0]        row_sb;

  logic                   fill_valid = 1'b0;
  logic                   fill_ready;
  logic [TRK_W-1:0]       fill_id = '0;
  logic [1:0]             fill_beat = '0;
  logic [LINE_W-1:0]      fill_data = '0;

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

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int HOLD_CYCLES     = 40;      // held_row and held_ack
  localparam int WATCHDOG_CYCLES = 3000;    // no transfer while work is pending
  localparam int MAX_CYCLES      = 200000;
  localparam int ERROR_LIMIT     = 10;

  string test;
  int    seed;
  real   period_ns;
  real   high_ns;

  bit [63:0] rng_state;

  initial begin
    test      = "held_row";
    seed      = 1;
    period_ns = 0.943;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) << 3);
  end

  initial begin
    #0.001;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  function automatic int urand(input int low, input int high);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    if (high <= low) begin
      return low;
    end
    return low + int'((rng_state >> 16) % 64'(high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  ref_model       model;
  ref_entry_t     expected[$];       // rows and acknowledgements still to come
  bit [CMD_W-1:0] cmd_queue[$];      // words still to send
  bit             word_is_pkt[int];  // by order of acceptance
  int             left_edge[int];    // edge at which a word's last entry left
  int             held_cycles[int];  // cycles that entry spent on row_*

  typedef struct {
    int             due;             // cycle from which the beat may be offered
    bit [TRK_W-1:0] id;
    bit [1:0]       beat;
    bit [LINE_W-1:0] data;
  } beat_t;

  beat_t beats[$];

  int  cycle;                        // rising edges since the start
  int  last_transfer;
  int  accepted;
  int  errors;
  bit  in_reset;
  int  on_link;                      // cycles the current row_* entry has been offered

  // figures of the run
  int  rows_seen;
  int  acks_seen;
  int  misses_seen;
  int  behind_checked;               // words behind a packet that were checked
  int  behind_held;                  // ... whose last earlier entry was held 10 cycles or more
  int  least_gap;                    // fewest edges from that entry's leaving to the word

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor: every link at the rising edge, on the values before it
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n !== 1'b1) begin
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
      if (row_valid !== 1'b0 && row_valid !== 1'b1) begin
        fail("row_valid unknown out of reset");
      end
      if (row_valid === 1'b1) begin
        on_link++;
      end
      if (row_valid === 1'b1 && row_ready) begin
        take_row();
      end
      if (cmd_valid && cmd_ready === 1'b1) begin
        take_word();
      end
      if (miss_valid === 1'b1 && miss_ready) begin
        take_miss();
      end
      if (fill_valid && fill_ready === 1'b1) begin
        void'(beats.pop_front());
        last_transfer = cycle;
      end
    end
  end

  task automatic take_row();
    ref_entry_t entry;
    last_transfer = cycle;
    if (expected.size() == 0) begin
      fail($sformatf("row_* transfer with nothing expected (row_sb %h)", row_sb));
      on_link = 0;
      return;
    end
    entry = expected.pop_front();
    if (row_sb !== entry.sb) begin
      fail($sformatf("word %0d: row_sb %h, expected %h", entry.cmd_index, row_sb, entry.sb));
    end else if (row_data !== entry.data) begin
      fail($sformatf("word %0d row %0d: row_data differs from the model", entry.cmd_index,
                     entry.row));
    end
    if (entry.kind == ENTRY_ACK) begin
      acks_seen++;
    end else begin
      rows_seen++;
    end
    // the word's last entry: no later entry of the same word is queued
    if (expected.size() == 0 || expected[0].cmd_index != entry.cmd_index) begin
      left_edge[entry.cmd_index]   = cycle;
      held_cycles[entry.cmd_index] = on_link;
    end
    on_link = 0;
  endtask

  task automatic take_word();
    bit [CMD_W-1:0] word;
    int             index;
    int             last_before;
    int             gap;
    word  = cmd_queue.pop_front();
    index = accepted++;
    last_transfer = cycle;
    if (word !== cmd_data) begin
      fail("bench fault: the word on cmd_data is not the queue's head");
    end

    // The word behind a packet: every entry of the words before the packet
    // has left, at least two edges ago.
    if (index >= 2 && word_is_pkt[index - 1]) begin
      last_before = index - 2;
      behind_checked++;
      if (expected.size() != 0 && expected[0].cmd_index <= last_before) begin
        fail($sformatf("word %0d (behind packet %0d) accepted while word %0d still has %0d rows or acknowledgements to leave on row_*",
                       index, index - 1, expected[0].cmd_index, count_before(last_before)));
      end else if (!left_edge.exists(last_before)) begin
        fail($sformatf("bench fault: no leaving edge of word %0d", last_before));
      end else begin
        gap = cycle - left_edge[last_before];
        if (gap < 2) begin
          fail($sformatf("word %0d (behind packet %0d) accepted %0d edge(s) after the last entry of word %0d left; two at least",
                         index, index - 1, gap, last_before));
        end
        if (least_gap < 0 || gap < least_gap) begin
          least_gap = gap;
        end
        if (held_cycles[last_before] >= 10) begin
          behind_held++;
        end
      end
    end

    word_is_pkt[index] = (word[127:124] != 4'h0);
    model.accept(word, index);
    foreach (model.entries[i]) begin
      expected.push_back(model.entries[i]);
    end
  endtask

  function automatic int count_before(input int last_before);
    int count;
    count = 0;
    foreach (expected[i]) begin
      if (expected[i].cmd_index <= last_before) begin
        count++;
      end
    end
    return count;
  endfunction

  // The fabric answers each miss with its four beats in a random order. The
  // samples are those of the slot's picture, which no packet of a run changes
  // for slots 0 and 1.
  task automatic take_miss();
    int     entry;
    int     slot;
    int     comp;
    int     tile_x;
    int     tile_y;
    int     order[4];
    int     delay;
    beat_t  beat;
    last_transfer = cycle;
    misses_seen++;
    entry  = int'(miss_data[2:0]);
    slot   = int'(miss_data[5:3]);
    comp   = int'(miss_data[6]);
    tile_x = int'(miss_data[15:7]);
    tile_y = int'(miss_data[26:16]);
    if (slot > 1) begin
      fail($sformatf("miss for slot %0d, which no command names", slot));
    end
    order = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      int j;
      int t;
      j        = urand(0, i);
      t        = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    delay = (test == "stream") ? urand(8, 12) : urand(8, 40);
    for (int i = 0; i < 4; i++) begin
      beat.due  = cycle + delay + i;
      beat.id   = TRK_W'(entry);
      beat.beat = 2'(order[i]);
      beat.data = ref_line(slot, model.picture[slot], comp, tile_x, tile_y, order[i]);
      beats.push_back(beat);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Drivers: every input changes at the falling edge
  // ---------------------------------------------------------------------------

  int hold_left;
  bit hold_decided;

  function automatic int hold_for(input logic [SB_W-1:0] sb);
    if (test == "held_row") begin
      return (sb[0] == 1'b0 && sb[2] == 1'b1) ? HOLD_CYCLES : 0;
    end
    if (test == "held_ack") begin
      return sb[0] ? HOLD_CYCLES : 0;
    end
    if (test == "random") begin
      return (urand(0, 7) == 0) ? urand(10, 60) : 0;
    end
    return 0;
  endfunction

  always @(negedge core_clk) begin
    if (in_reset) begin
      cmd_valid    <= 1'b0;
      row_ready    <= 1'b0;
      miss_ready   <= 1'b0;
      fill_valid   <= 1'b0;
      hold_decided = 1'b0;
      hold_left    = 0;
    end else begin
      // command link: the queue's head, held until it transfers
      cmd_valid <= (cmd_queue.size() != 0);
      cmd_data  <= (cmd_queue.size() != 0) ? cmd_queue[0] : '0;

      // row link: an entry is held for hold_for() cycles once it is offered
      if (row_valid !== 1'b1 || on_link == 0) begin
        hold_decided = 1'b0;
      end
      if (row_valid === 1'b1 && !hold_decided) begin
        hold_decided = 1'b1;
        hold_left    = hold_for(row_sb);
      end
      if (hold_left > 0) begin
        hold_left--;
        row_ready <= 1'b0;
      end else if (test == "random") begin
        row_ready <= (urand(0, 3) != 0);
      end else begin
        row_ready <= 1'b1;
      end

      // miss link
      miss_ready <= (test == "random") ? (urand(0, 3) != 0) : 1'b1;

      // fill link: the oldest due beat, held until it transfers
      if (beats.size() != 0 && beats[0].due <= cycle) begin
        fill_valid <= 1'b1;
        fill_id    <= beats[0].id;
        fill_beat  <= beats[0].beat;
        fill_data  <= beats[0].data;
      end else begin
        fill_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Words
  // ---------------------------------------------------------------------------

  int next_id;
  int subpics;
  int desc_slot;

  function automatic int take_id();
    next_id = (next_id + 1) % 256;
    return next_id;
  endfunction

  // slot 0: 320 x 192 luma; slot 1: 160 x 96
  function automatic void queue_mc();
    int slot;
    int comp;
    int w_m1;
    int h_m1;
    slot = urand(0, 1);
    comp = urand(0, 1);
    w_m1 = comp ? urand(0, 7) : urand(0, 15);
    h_m1 = comp ? urand(0, 7) : urand(0, 3);
    cmd_queue.push_back(mc_word(urand(0, slot ? 150 : 310), urand(0, slot ? 90 : 180), w_m1,
                                h_m1, urand(-12, 12), urand(-12, 12), slot, comp, take_id()));
  endfunction

  // Descriptor packets name slots 2 to 7 in turn; subpicture packets write
  // entries 0 to 3 in order, the layout size reaching only written entries,
  // each inside the picture of slot 1 and hence of slot 0.
  function automatic void queue_pkt(input bit desc);
    int index;
    if (desc) begin
      cmd_queue.push_back(desc_word(2 + desc_slot, urand(4, 40), urand(4, 24), 0, urand(0, 1),
                                    take_id()));
      desc_slot = (desc_slot + 1) % 6;
    end else begin
      index   = subpics % 4;
      subpics = subpics + 1;
      cmd_queue.push_back(subpic_word(index, index + 1, 2 * index, index, 8, 6, take_id()));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    int words;
    model      = new(RFE_READS);
    least_gap  = -1;
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    cmd_queue.push_back(desc_word(0, 40, 24, 0, 1, take_id()));
    cmd_queue.push_back(desc_word(1, 20, 12, 0, 1, take_id()));
    if (test == "held_row" || test == "stream") begin
      for (int k = 0; k < 8; k++) begin
        queue_mc();
        queue_mc();
        queue_pkt(k[0]);
        queue_mc();
      end
    end else if (test == "held_ack") begin
      for (int k = 0; k < 6; k++) begin
        queue_mc();
        queue_pkt(k[0]);
        queue_pkt(!k[0]);
        queue_mc();
      end
    end else if (test == "random") begin
      for (int k = 0; k < 48; k++) begin
        if (urand(0, 3) == 0) begin
          queue_pkt(urand(0, 1));
        end else begin
          queue_mc();
        end
      end
      queue_pkt(1'b0);
      queue_mc();
    end else begin
      $display("BENCH FAIL: unknown test %s", test);
      $finish;
    end
    words = cmd_queue.size();

    last_transfer = cycle;
    while (cmd_queue.size() != 0 || expected.size() != 0 || beats.size() != 0) begin
      @(negedge core_clk);
      if (cycle - last_transfer > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no transfer for %0d cycles, %0d words to send, %0d entries expected, %0d beats",
                       WATCHDOG_CYCLES, cmd_queue.size(), expected.size(), beats.size()));
        break;
      end
      if (cycle > MAX_CYCLES) begin
        fail("run longer than its bound");
        break;
      end
    end

    // nothing more leaves
    repeat (50) @(negedge core_clk);
    if (row_valid !== 1'b0 || miss_valid !== 1'b0) begin
      fail($sformatf("row_valid %b, miss_valid %b after the last expected transfer", row_valid,
                     miss_valid));
    end

    // the run reached its case
    if (behind_checked == 0) begin
      fail("no word behind a packet was accepted");
    end
    if ((test == "held_row" || test == "held_ack") && behind_held == 0) begin
      fail("no packet waited on an entry held on row_*");
    end

    $display("BENCH: test %s seed %0d: %0d words, %0d rows, %0d acknowledgements, %0d misses, %0d cycles",
             test, seed, words, rows_seen, acks_seen, misses_seen, cycle);
    $display("BENCH: %0d words behind a packet checked, %0d behind an entry held 10 cycles or more, fewest edges from its leaving %0d",
             behind_checked, behind_held, least_gap);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
