// -----------------------------------------------------------------------------
// rfe_tb.sv : self-checking top-level testbench against the model
// -----------------------------------------------------------------------------

module rfe_tb;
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
  // Run settings
  // ---------------------------------------------------------------------------

  localparam int WATCHDOG_CYCLES = 5000;   // no transfer while work is pending
  localparam int ERROR_LIMIT     = 20;

  // own generator, so that every process draws from one seeded sequence
  bit [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;

  string   test;
  int      seed;
  bit      trace;                  // print every transfer
  int      max_cycles;
  real     period_ns;
  real     high_ns;
  real     low_ns;

  initial begin
    test       = "workload";
    seed       = 1;
    max_cycles = 400000;
    period_ns  = 0.943;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 1);
  end

  // clock: the period as given, split at the picosecond
  initial begin
    #0.001;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  function automatic int urand(input int low, input int high);
    bit [63:0] x;
    x         = rng_state;
    x         = x ^ (x << 13);
    x         = x ^ (x >> 7);
    x         = x ^ (x << 17);
    rng_state = x;
    if (high <= low) begin
      return low;
    end
    return low + int'((x >> 16) % 64'(high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  ref_model        model;
  ref_entry_t      expected[$];     // rows and acknowledgements still to come
  ref_command      pending[$];      // commands with rows still to come, oldest first
  bit [CMD_W-1:0]  cmd_queue[$];    // words still to send
  int              accepted;        // words accepted since time 0
  int              next_id;
  int              cycle;
  int              errors;
  int              last_progress;

  bit              subpic_written[REF_SUBPICS];  // entries sent since reset
  int              rows_one_slot;   // rows of the model, by issue slots
  int              rows_two_slot;
  int              tiles_most;      // most tiles in one row

  int              accept_cycle[int];
  int              first_row_cycle[int];
  int              last_row_cycle[int];

  // link settings, changed by the sequence of each run
  int              cmd_gap_pct;      // chance of a cycle without an offer
  int              row_mode;         // 0 high, 1 random, 2 random with long low periods
  int              row_ready_pct;
  int              row_low_left;     // forced low cycles still to run
  int              miss_mode;        // 0 high, 1 random, 2 random with long low periods
  int              miss_ready_pct;
  int              miss_low_left;

  // fabric settings
  int              fab_lat_min;
  int              fab_lat_max;
  int              fab_lat_next[$];  // latencies of the next misses, in order, before the range
  int              fab_order;        // 0 lines 0-3, 1 lines 3-0, 2 random, 3 either 0-3 or 3-0, 4 fab_lines
  int              fab_lines[4];     // line order of fab_order 4
  int              fab_pick;         // 0 oldest ready beat, 1 any ready beat
  int              fab_gap_pct;      // chance of a cycle without an offer
  bit              fab_pause;        // no beat is offered
  bit              fab_stale;        // beats in the fabric at reset stay, as stale beats

  // fabric state
  typedef struct {
    int                entry;
    int                beat;
    int                ready;
    bit                stale;
    bit [LINE_W-1:0]   data;
  } beat_t;

  beat_t           beats[$];
  beat_t           offered;
  bit              entry_busy[TRK_ENTRIES];
  int              entry_key[TRK_ENTRIES];
  int              entry_left[TRK_ENTRIES];
  int              outstanding[int];  // tile key to entry
  int              busy_count;
  int              busy_most;
  int              miss_count;
  int              stale_taken;
  bit              no_miss_expected;
  int              misses_of[int];    // misses by tile key, cleared by the directed cases
  string           miss_where[int];   // command, row and lane of the last miss of each tile key
  ref_command      recent[$];         // the last commands accepted, for the directed cases

  // reset and handshake history
  bit              reset_seen;
  bit              rst_prev1;
  bit              rst_prev2;
  bit              fill_opened;       // fill_ready seen high since the last reset
  bit              cmd_opened;        // cmd_ready seen high since the last reset
  bit              row_held;
  bit [ROW_W-1:0]  row_held_data;
  bit [SB_W-1:0]   row_held_sb;
  bit              miss_held;
  bit [MISS_W-1:0] miss_held_data;

  // ---------------------------------------------------------------------------
  // Failure messages
  // ---------------------------------------------------------------------------

  function automatic string where_entry(input ref_entry_t entry, input int lane);
    string lane_text;
    lane_text = (lane < 0) ? "-" : $sformatf("%0d", lane);
    if (entry.kind == ENTRY_ACK) begin
      return $sformatf("command %0d (id 0x%02h) acknowledgement row - lane %s", entry.cmd_index,
                       entry.id, lane_text);
    end
    return $sformatf("command %0d (id 0x%02h) row %0d lane %s", entry.cmd_index, entry.id,
                     entry.row, lane_text);
  endfunction

  function automatic string where_command(input ref_command command, input int key);
    int first_use;
    if (command == null) begin
      return "command - row - lane -";
    end
    if (!command.tiles.exists(key)) begin
      return $sformatf("command %0d (id 0x%02h) row - lane -", command.index, command.id);
    end
    first_use = command.tiles[key];
    return $sformatf("command %0d (id 0x%02h) row %0d lane %0d", command.index, command.id,
                     first_use >> 8, first_use & 255);
  endfunction

  function automatic string where_head();
    if (expected.size() == 0) begin
      return "command - row - lane -";
    end
    return where_entry(expected[0], -1);
  endfunction

  function automatic string tile_text(input int key);
    return $sformatf("slot %0d comp %0d tile (%0d, %0d)", (key >> 21) & 7, (key >> 20) & 1,
                     (key >> 11) & 511, key & 2047);
  endfunction

  task automatic fail(input string where, input string what);
    errors++;
    $display("ERROR cycle %0d: %s: %s", cycle, where, what);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH: error limit reached");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Command link
  // ---------------------------------------------------------------------------

  task automatic on_accept(input bit [CMD_W-1:0] word);
    if (cmd_queue.size() == 0 || cmd_queue[0] != word) begin
      fail("command - row - lane -", "bench: word on the command link is not the head of the queue");
    end
    model.accept(word, accepted);
    if (trace) begin
      $display("TRACE cycle %0d: command %0d accepted: 0x%032h", cycle, accepted, word);
    end
    foreach (model.faults[i]) begin
      fail($sformatf("command %0d (id 0x%02h) row - lane -", accepted, word[111:104]),
           $sformatf("model: %s", model.faults[i]));
    end
    model.faults.delete();
    foreach (model.entries[i]) begin
      expected.push_back(model.entries[i]);
      if (model.entries[i].slots == 1) begin
        rows_one_slot++;
      end
      if (model.entries[i].slots == 2) begin
        rows_two_slot++;
      end
      if (model.entries[i].tiles > tiles_most) begin
        tiles_most = model.entries[i].tiles;
      end
    end
    pending.push_back(model.command);
    recent.push_back(model.command);
    if (recent.size() > 32) begin
      void'(recent.pop_front());
    end
    accept_cycle[accepted] = cycle;
    accepted++;
    void'(cmd_queue.pop_front());
  endtask

  // ---------------------------------------------------------------------------
  // Row link
  // ---------------------------------------------------------------------------

  task automatic on_row();
    ref_entry_t entry;
    int         shown;
    logic [9:0] got;
    bit [9:0]   want;

    if (expected.size() == 0) begin
      fail("command - row - lane -", $sformatf("row_sb 0x%04h with nothing expected", row_sb));
      return;
    end
    entry = expected.pop_front();
    if (trace) begin
      $display("TRACE cycle %0d: %s: row_sb 0x%04h, slots %0d, tiles %0d", cycle,
               where_entry(entry, -1), row_sb, entry.slots, entry.tiles);
    end

    if (row_sb !== entry.sb) begin
      fail(where_entry(entry, -1), $sformatf("row_sb 0x%04h, model 0x%04h", row_sb, entry.sb));
    end
    shown = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      got  = row_data[lane*SAMPLE_W +: SAMPLE_W];
      want = entry.data[lane*SAMPLE_W +: SAMPLE_W];
      if (got !== want && shown < 4) begin
        fail(where_entry(entry, lane), $sformatf("row_data 0x%03h, model 0x%03h", got, want));
        shown++;
      end
    end

    // timing of the command
    if (entry.row <= 0) begin
      first_row_cycle[entry.cmd_index] = cycle;
    end
    if (pending.size() == 0 || pending[0].index != entry.cmd_index) begin
      fail(where_entry(entry, -1), "bench: pending command out of step");
      return;
    end
    pending[0].rows_left--;
    if (pending[0].rows_left == 0) begin
      last_row_cycle[entry.cmd_index] = cycle;
      void'(pending.pop_front());
    end
  endtask

  // ---------------------------------------------------------------------------
  // Miss link and fabric
  // ---------------------------------------------------------------------------

  function automatic int fab_latency();
    if (fab_lat_next.size() > 0) begin
      return fab_lat_next.pop_front();
    end
    return fab_lat_min + urand(0, fab_lat_max - fab_lat_min);
  endfunction

  task automatic on_miss();
    int         entry;
    int         slot;
    int         comp;
    int         tile_x;
    int         tile_y;
    int         key;
    int         picture;
    int         order;
    int         lines[4];
    int         ready;
    ref_command owner;
    beat_t      beat;

    // fields, as the specification places them
    entry   = int'(miss_data[2:0]);
    slot    = int'(miss_data[5:3]);
    comp    = int'(miss_data[6]);
    tile_x  = int'(miss_data[15:7]);
    tile_y  = int'(miss_data[26:16]);
    key     = tile_key(slot, comp, tile_x, tile_y);
    owner   = null;
    foreach (pending[i]) begin
      if (owner == null && pending[i].is_mc && pending[i].tiles.exists(key)) begin
        owner = pending[i];
      end
    end
    miss_count++;
    if (misses_of.exists(key)) begin
      misses_of[key]++;
    end else begin
      misses_of[key] = 1;
    end
    miss_where[key] = where_command(owner, key);
    if (trace) begin
      $display("TRACE cycle %0d: miss entry %0d for %s", cycle, entry, tile_text(key));
    end

    // link checks
    if (owner == null) begin
      fail("command - row - lane -", $sformatf("miss for %s, which no pending command reads",
                                               tile_text(key)));
    end
    if ($isunknown(miss_data)) begin
      fail(where_command(owner, key), $sformatf("miss_data unknown: %h", miss_data));
    end
    if (miss_data[47:27] !== '0) begin
      fail(where_command(owner, key), $sformatf("miss_data reserved bits 0x%06h", miss_data[47:27]));
    end
    if (outstanding.exists(key)) begin
      fail(where_command(owner, key), $sformatf("second miss for %s, still outstanding on entry %0d",
                                               tile_text(key), outstanding[key]));
    end
    if (entry_busy[entry]) begin
      fail(where_command(owner, key), $sformatf("miss reuses entry %0d before its fill of %s completed",
                                               entry, tile_text(entry_key[entry])));
      return;
    end

    // stale beats of a reused entry never go out
    for (int i = beats.size() - 1; i >= 0; i--) begin
      if (beats[i].stale && beats[i].entry == entry) begin
        beats.delete(i);
      end
    end
    if (fill_valid && offered.stale && offered.entry == entry) begin
      fail(where_command(owner, key), $sformatf("stale beat of entry %0d not taken before the entry was reused",
                                               entry));
    end
    if (no_miss_expected) begin
      fail(where_command(owner, key), $sformatf("miss for %s on a warmed command", tile_text(key)));
    end

    // entry
    picture = (owner == null) ? model.picture[slot] : owner.picture;
    entry_busy[entry] = 1;
    entry_key[entry]  = key;
    entry_left[entry] = 4;
    outstanding[key]  = entry;
    busy_count++;
    if (busy_count > busy_most) begin
      busy_most = busy_count;
    end

    // four beats, in the order of the fabric setting
    order = fab_order;
    if (order == 3) begin
      order = urand(0, 1);
    end
    for (int i = 0; i < 4; i++) begin
      if (order == 4) begin
        lines[i] = fab_lines[i];
      end else begin
        lines[i] = (order == 1) ? 3 - i : i;
      end
    end
    if (order == 2) begin
      for (int i = 3; i > 0; i--) begin
        int j;
        int t;
        j        = urand(0, i);
        t        = lines[i];
        lines[i] = lines[j];
        lines[j] = t;
      end
    end
    ready = cycle + fab_latency();
    for (int i = 0; i < 4; i++) begin
      beat.entry = entry;
      beat.beat  = lines[i];
      beat.ready = ready;
      beat.stale = 0;
      beat.data  = ref_line(slot, picture, comp, tile_x, tile_y, lines[i]);
      beats.push_back(beat);
      if (fab_pick == 1) begin
        ready = ready + urand(0, 3);
      end
    end
  endtask

  task automatic on_fill();
    int entry;
    if (trace && offered.stale) begin
      $display("TRACE cycle %0d: fill entry %0d beat %0d, stale", cycle, offered.entry, offered.beat);
    end else if (trace) begin
      $display("TRACE cycle %0d: fill entry %0d beat %0d", cycle, offered.entry, offered.beat);
    end
    if (offered.stale) begin
      stale_taken++;
      return;
    end
    entry = offered.entry;
    entry_left[entry]--;
    if (entry_left[entry] == 0) begin
      entry_busy[entry] = 0;
      outstanding.delete(entry_key[entry]);
      busy_count--;
    end
  endtask

  // Next beat on the fill link, if any is due
  task automatic fab_offer();
    int candidates[$];
    int pick;
    fill_valid <= 1'b0;
    if (fab_pause || beats.size() == 0) begin
      return;
    end
    if (fab_gap_pct > 0 && urand(0, 99) < fab_gap_pct) begin
      return;
    end
    foreach (beats[i]) begin
      if (beats[i].ready <= cycle) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    pick = (fab_pick == 1) ? candidates[urand(0, candidates.size() - 1)] : candidates[0];
    offered = beats[pick];
    beats.delete(pick);
    fill_valid <= 1'b1;
    fill_id    <= TRK_W'(offered.entry);
    fill_beat  <= 2'(offered.beat);
    fill_data  <= offered.data;
  endtask

  // Reset: the engine's state goes, and the fabric drops its misses. Beats
  // still in the fabric stay as stale beats in the stale variant.
  task automatic on_reset();
    expected.delete();
    pending.delete();
    model.reset_state();
    outstanding.delete();
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      entry_busy[e] = 0;
      entry_left[e] = 0;
    end
    busy_count = 0;
    offered.stale = 1;
    fill_opened = 0;
    cmd_opened  = 0;
    if (fab_stale) begin
      foreach (beats[i]) begin
        beats[i].stale = 1;
        beats[i].ready = 0;
        beats[i].data  = ~beats[i].data;
      end
    end else begin
      beats.delete();
    end
    row_held  = 0;
    miss_held = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Links, cycle by cycle
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    bit cmd_taken;
    bit fill_taken;
    bit row_taken;
    bit miss_taken;

    cycle++;
    cmd_taken  = 0;
    fill_taken = 0;

    // no port accepts or offers in reset, nor after the first edge out of it
    if (reset_seen && (!rst_prev1 || !rst_prev2)) begin
      if (cmd_ready !== 1'b0) begin
        fail(where_head(), "cmd_ready not low in reset or in the first cycle after it");
      end
      if (fill_ready !== 1'b0) begin
        fail(where_head(), "fill_ready not low in reset or in the first cycle after it");
      end
      if (row_valid !== 1'b0) begin
        fail(where_head(), "row_valid not low in reset or in the first cycle after it");
      end
      if (miss_valid !== 1'b0) begin
        fail(where_head(), "miss_valid not low in reset or in the first cycle after it");
      end
    end else if (reset_seen) begin
      if ($isunknown({cmd_ready, fill_ready, row_valid, miss_valid})) begin
        fail(where_head(), $sformatf("unknown control output: cmd_ready %b fill_ready %b row_valid %b miss_valid %b",
                                     cmd_ready, fill_ready, row_valid, miss_valid));
      end
    end

    if (!core_rst_n) begin
      // transfers on an edge that samples reset low are discarded
      if (cmd_valid && cmd_ready === 1'b1) begin
        cmd_taken = 1;
      end
      if (fill_valid && fill_ready === 1'b1) begin
        fill_taken = 1;
      end
      on_reset();
      reset_seen = 1;
      if (trace) begin
        $display("TRACE cycle %0d: core_rst_n sampled low", cycle);
      end
    end else begin
      // M1: fill_ready high no later than cmd_ready after a reset, so that a
      // beat held through the reset is dropped before any entry is allocated
      if (reset_seen && !cmd_opened && cmd_ready === 1'b1) begin
        cmd_opened = 1;
        if (!fill_opened && fill_ready !== 1'b1) begin
          fail(where_head(), "cmd_ready rose before fill_ready after reset (rule M1)");
        end
      end
      if (fill_ready === 1'b1) begin
        fill_opened = 1;
      end

      // command link
      if (cmd_valid && cmd_ready === 1'b1) begin
        on_accept(cmd_data);
        cmd_taken     = 1;
        last_progress = cycle;
      end

      // miss link
      miss_taken = miss_valid === 1'b1 && miss_ready;
      if (miss_held && !(miss_valid === 1'b1 && miss_data === miss_held_data)) begin
        fail(where_head(), "miss_valid or miss_data changed before the transfer");
      end
      if (miss_taken) begin
        on_miss();
        last_progress = cycle;
      end
      miss_held      = miss_valid === 1'b1 && !miss_ready;
      miss_held_data = miss_data;

      // fill link
      if (fill_valid && fill_ready === 1'b1) begin
        on_fill();
        fill_taken    = 1;
        last_progress = cycle;
      end

      // row link
      row_taken = row_valid === 1'b1 && row_ready;
      if (row_held && !(row_valid === 1'b1 && row_data === row_held_data && row_sb === row_held_sb)) begin
        fail(where_head(), "row_valid, row_data or row_sb changed before the transfer");
      end
      if (row_taken) begin
        on_row();
        last_progress = cycle;
      end
      row_held      = row_valid === 1'b1 && !row_ready;
      row_held_data = row_data;
      row_held_sb   = row_sb;
    end

    rst_prev2 = rst_prev1;
    rst_prev1 = core_rst_n;

    // watchdog
    if (expected.size() == 0 && cmd_queue.size() == 0 && busy_count == 0) begin
      last_progress = cycle;
    end
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail(where_head(), $sformatf("watchdog: no transfer for %0d cycles, %0d rows expected, %0d misses outstanding",
                                   WATCHDOG_CYCLES, expected.size(), busy_count));
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > max_cycles) begin
      fail(where_head(), $sformatf("watchdog: run longer than %0d cycles", max_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    // next command word
    if (cmd_valid && !cmd_taken) begin
      cmd_valid <= 1'b1;
    end else if (cmd_queue.size() > 0 && urand(0, 99) >= cmd_gap_pct) begin
      cmd_valid <= 1'b1;
      cmd_data  <= cmd_queue[0];
    end else begin
      cmd_valid <= 1'b0;
    end

    // row_ready
    if (row_low_left > 0) begin
      row_low_left--;
      row_ready <= 1'b0;
    end else if (row_mode == 0) begin
      row_ready <= 1'b1;
    end else if (row_mode == 2 && urand(0, 999) < 6) begin
      row_low_left = urand(20, 240);
      row_ready <= 1'b0;
    end else begin
      row_ready <= urand(0, 99) < row_ready_pct;
    end

    // miss_ready
    if (miss_low_left > 0) begin
      miss_low_left--;
      miss_ready <= 1'b0;
    end else if (miss_mode == 0) begin
      miss_ready <= 1'b1;
    end else if (miss_mode == 2 && urand(0, 999) < 10) begin
      miss_low_left = urand(10, 120);
      miss_ready <= 1'b0;
    end else begin
      miss_ready <= urand(0, 99) < miss_ready_pct;
    end

    // next fill beat
    if (!fill_valid || fill_taken) begin
      fab_offer();
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence helpers, at the falling edge
  // ---------------------------------------------------------------------------

  task automatic send(input bit [CMD_W-1:0] word);
    cmd_queue.push_back(word);
  endtask

  function automatic int take_id();
    next_id++;
    return next_id & 255;
  endfunction

  task automatic send_mc(input int blk_x, input int blk_y, input int w_m1, input int h_m1,
                         input int mv_x, input int mv_y, input int slot, input int comp);
    send(mc_word(blk_x, blk_y, w_m1, h_m1, mv_x, mv_y, slot, comp, take_id()));
  endtask

  task automatic send_desc(input int slot, input int width8, input int height8, input int wrap8);
    send(desc_word(slot, width8, height8, wrap8, 1, take_id()));
  endtask

  // The layout size is kept within the entries written since reset, which hold
  // no reset value.
  task automatic send_subpic(input int index, input int count, input int left8, input int top8,
                             input int width8, input int height8);
    int size;
    subpic_written[index] = 1;
    size = 0;
    while (size < count && size < REF_SUBPICS && subpic_written[size]) begin
      size++;
    end
    send(subpic_word(index, (count > size && size < REF_SUBPICS) ? size : count, left8, top8,
                     width8, height8, take_id()));
  endtask

  // every packet and row has left and the fabric is quiet
  function automatic bit idle();
    return cmd_queue.size() == 0 && !cmd_valid && expected.size() == 0 && busy_count == 0
        && beats.size() == 0 && !fill_valid;
  endfunction

  task automatic wait_idle();
    do begin
      @(negedge core_clk);
    end while (!idle());
    repeat (4) @(negedge core_clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic links_default();
    cmd_gap_pct    = 0;
    row_mode       = 0;
    row_ready_pct  = 100;
    miss_mode      = 0;
    miss_ready_pct = 100;
    fab_lat_min    = 4;
    fab_lat_max    = 24;
    fab_order      = 2;
    fab_pick       = 1;
    fab_gap_pct    = 0;
    fab_pause      = 0;
    fab_stale      = 0;
  endtask

  task automatic links_random();
    cmd_gap_pct    = urand(0, 40);
    row_mode       = urand(0, 2);
    row_ready_pct  = urand(30, 100);
    miss_mode      = urand(0, 2);
    miss_ready_pct = urand(30, 100);
    fab_lat_min    = urand(0, 10);
    fab_lat_max    = fab_lat_min + urand(0, 150);
    fab_order      = urand(0, 3);
    fab_pick       = urand(0, 1);
    fab_gap_pct    = urand(0, 30);
  endtask

  // A random command around (x, y) of the given size
  task automatic send_random_mc(input int slot, input int comp, input int x_low, input int x_high,
                                input int y_low, input int y_high, input int mv_range);
    send_mc(urand(x_low, x_high), urand(y_low, y_high),
            urand(0, 15), urand(0, 15),
            urand(0, 2 * mv_range) - mv_range,
            urand(0, 2 * mv_range) - mv_range, slot, comp);
  endtask

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------

  // Most cycles between the last rows of consecutive commands of a burst
  task automatic measure_burst(input bit [CMD_W-1:0] words[$], output int most,
                               output int worst);
    int first;
    most  = 0;
    worst = -1;
    wait_idle();
    row_mode         = 0;
    cmd_gap_pct      = 0;
    no_miss_expected = 1;
    first            = accepted;
    foreach (words[i]) begin
      send(words[i]);
    end
    wait_idle();
    no_miss_expected = 0;
    for (int k = first + 1; k < first + words.size(); k++) begin
      if (last_row_cycle[k] - last_row_cycle[k - 1] > most) begin
        most  = last_row_cycle[k] - last_row_cycle[k - 1];
        worst = k;
      end
    end
  endtask

  // Most edges from acceptance into an idle engine to the first row
  task automatic measure_first_row(input bit [CMD_W-1:0] words[$], inout int most,
                                   inout int worst);
    foreach (words[i]) begin
      wait_idle();
      row_mode         = 0;
      cmd_gap_pct      = 0;
      no_miss_expected = 1;
      send(words[i]);
      wait_idle();
      no_miss_expected = 0;
      if (first_row_cycle[accepted - 1] - accept_cycle[accepted - 1] > most) begin
        most  = first_row_cycle[accepted - 1] - accept_cycle[accepted - 1];
        worst = accepted - 1;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Sustained traffic, mostly hits, then the figures on warmed tiles
  task automatic run_workload();
    bit [CMD_W-1:0] one_slot[$];
    bit [CMD_W-1:0] two_slot[$];
    bit [CMD_W-1:0] first_rows[$];
    int             luma16;
    int             luma16_shared;
    int             first_row;
    int             luma16_worst;
    int             shared_worst;
    int             first_row_worst;

    send_desc(0, 240, 136, 0);      // 1920x1088, no wraparound
    send_desc(1, 500, 250, 500);    // plain ERP, width 4000
    send_desc(2, 480, 240, 473);    // padded ERP, width 3840, offset 3784

    // sustained traffic: a working set that fits the cache, one command in ten outside it
    cmd_gap_pct   = 5;
    row_mode      = 1;
    row_ready_pct = 95;
    for (int i = 0; i < 700; i++) begin
      if (urand(0, 9) == 0) begin
        send_random_mc(urand(0, 2), urand(0, 1), 0, 1900, 0, 1000, 64);
      end else if (urand(0, 3) == 0) begin
        send_random_mc(0, 1, 2, 110, 2, 50, 2);
      end else begin
        send_random_mc(0, 0, 4, 220, 4, 40, 3);
      end
      if (i % 8 == 7) begin
        wait_idle_queue(40);
      end
    end
    wait_idle();

    // warmed bursts: one issue slot a row (slot 0), and two pieces sharing a bank
    send_desc(3, 16, 16, 0);          // clears every valid bit: an empty cache to warm
    for (int i = 0; i < 6; i++) begin
      one_slot.push_back(mc_word(67 + 30 * i, 3 + 19 * (i % 3), 15, 15, 0, 0, 0, 0, take_id()));
    end
    for (int i = 0; i < 3; i++) begin
      two_slot.push_back(mc_word(3984, 3 + 19 * i, 15, 15, 0, 0, 1, 0, take_id()));
      two_slot.push_back(mc_word(0, 3 + 19 * i, 15, 15, -8, 0, 2, 0, take_id()));
    end
    foreach (one_slot[i]) begin
      send(one_slot[i]);
    end
    foreach (two_slot[i]) begin
      send(two_slot[i]);
    end
    wait_idle();

    measure_burst(one_slot, luma16, luma16_worst);
    measure_burst(two_slot, luma16_shared, shared_worst);
    first_row       = 0;
    first_row_worst = -1;
    first_rows.push_back(one_slot[0]);
    first_rows.push_back(one_slot[4]);
    first_rows.push_back(two_slot[0]);
    first_rows.push_back(two_slot[1]);
    measure_first_row(first_rows, first_row, first_row_worst);

    $display("FIGURE luma16_cycles %0d", luma16);
    $display("FIGURE luma16_shared_cycles %0d", luma16_shared);
    $display("FIGURE first_row_latency %0d", first_row);

    // the requirements' throughput and latency bounds
    if (luma16 > 23) begin
      fail($sformatf("command %0d row - lane -", luma16_worst),
           $sformatf("16x16 luma command held the row link %0d cycles, bound 23", luma16));
    end
    if (luma16_shared > 46) begin
      fail($sformatf("command %0d row - lane -", shared_worst),
           $sformatf("16x16 luma command with a shared bank held the row link %0d cycles, bound 46",
                     luma16_shared));
    end
    if (first_row > 13) begin
      fail($sformatf("command %0d row 0 lane -", first_row_worst),
           $sformatf("first row %0d edges after acceptance, bound 13", first_row));
    end
  endtask

  // keep the queue short so that traffic stays close to the link
  task automatic wait_idle_queue(input int depth);
    while (cmd_queue.size() > 0 || expected.size() > depth) begin
      @(negedge core_clk);
    end
  endtask

  // The model against lane maps of the review's cases, worked by hand. Pieces
  // are quadruples: first lane, last lane, column of the first lane, step.
  task automatic check_model_case(input string name, input int width8, input int wrap8,
                                  input int blk_x, input int mv_x, input int pieces[$],
                                  input int slots, input int tiles);
    ref_model probe;
    int       column;
    probe = new(RFE_READS);
    probe.accept(desc_word(0, width8, 100, wrap8, 1, 0), 0);
    probe.accept(mc_word(blk_x, 40, 15, 15, mv_x, 0, 0, 0, 0), 1);
    for (int p = 0; p + 3 < pieces.size(); p += 4) begin
      for (int lane = pieces[p]; lane <= pieces[p + 1]; lane++) begin
        column = pieces[p + 2] + pieces[p + 3] * (lane - pieces[p]);
        if (probe.command.columns[lane] != column) begin
          fail($sformatf("model case %s row 0 lane %0d", name, lane),
               $sformatf("column %0d, worked by hand %0d", probe.command.columns[lane], column));
        end
      end
    end
    if (probe.entries[0].slots != slots || probe.entries[0].tiles != tiles) begin
      fail($sformatf("model case %s row 0 lane -", name),
           $sformatf("%0d slots and %0d tiles, worked by hand %0d and %0d",
                     probe.entries[0].slots, probe.entries[0].tiles, slots, tiles));
    end
  endtask

  // CE-3 tag_write_other_way (tests/cases/tag_write_other_way.txt). Width
  // 1040: each row of command 2 reads tiles 63 and 64 in its first half and
  // tile 0 in its second; 64 and 0 share bank column 0 and set 0. The
  // allocation of tile 0 writes one way of the set at the edge that moves the
  // next row's lookup of tile 64, resident in the other way, into the
  // compare's stage. Pass 0 has tile 64
  // in way 0; pass 1 loads tile 32 first, so that tile 64 sits in way 1 and
  // tile 0 evicts 32. A refetch of a resident tile is allowed and counted; a
  // duplicate outstanding miss fails in on_miss.
  task automatic case_tag_write_other_way();
    int misses_before;
    int refetches;

    links_default();
    fab_lat_min = 20;
    fab_lat_max = 20;
    fab_order   = 4;
    fab_lines   = '{2, 0, 3, 1};
    fab_pick    = 0;
    for (int pass = 0; pass < 2; pass++) begin
      send_desc(0, 130, 8, 130);
      if (pass == 1) begin
        send_mc(515, 3, 0, 0, 0, 0, 0, 0);
        wait_idle();
      end
      send_mc(1027, 3, 0, 0, 0, 0, 0, 0);
      wait_idle();

      misses_of.delete();
      misses_before = miss_count;
      send_mc(0, 3, 15, 0, -16, 0, 0, 0);
      wait_idle();
      refetches = count_refetches('{tile_key(0, 0, 64, 0), tile_key(0, 0, 64, 1)});
      $display("CASE tag_write_other_way: tile 64 in way %0d: misses %0d, resident tiles fetched again %0d (tile 64: %0d)",
               pass, miss_count - misses_before, refetches, misses_of_tile(64, 0) + misses_of_tile(64, 1));
      check_no_refetch($sformatf("tag_write_other_way, tile 64 in way %0d", pass),
                       '{tile_key(0, 0, 64, 0), tile_key(0, 0, 64, 1)});
    end

    // The write at the edge of the read. Tiles (64, 0) and (64, 1) take way 0
    // and tile (0, 0) way 1 of set 0. Command 3 hits tile (0, 0) in rows 0-6
    // and allocates tile (0, 1) into way 1 in its last row (row 7, y = 4).
    // Command 4 looks up tile (64, 1) in rows 0 and 1, one and two lookups
    // behind that allocation.
    send_desc(0, 130, 8, 130);
    send_mc(1027, 3, 0, 0, 0, 0, 0, 0);
    send_mc(3, 0, 0, 0, 0, -4, 0, 0);
    wait_idle();
    misses_of.delete();
    misses_before = miss_count;
    send_mc(3, 0, 0, 0, 0, 0, 0, 0);
    send_mc(1027, 7, 0, 0, 0, 0, 0, 0);
    wait_idle();
    refetches = count_refetches('{tile_key(0, 0, 64, 0), tile_key(0, 0, 64, 1), tile_key(0, 0, 0, 0)});
    $display("CASE tag_write_other_way: write at the read edge: misses %0d, resident tiles fetched again %0d (tile 64: %0d)",
             miss_count - misses_before, refetches, misses_of_tile(64, 1));
    check_no_refetch("tag_write_other_way, write at the read edge",
                     '{tile_key(0, 0, 64, 0), tile_key(0, 0, 64, 1), tile_key(0, 0, 0, 0)});
  endtask

  function automatic int misses_of_tile(input int tile_x, input int tile_y);
    int key;
    key = tile_key(0, 0, tile_x, tile_y);
    return misses_of.exists(key) ? misses_of[key] : 0;
  endfunction

  // Misses in misses_of beyond the first of each tile, and every miss of a
  // tile that was resident at the start
  function automatic int count_refetches(input int resident[$]);
    int total;
    bit was_resident;
    total = 0;
    foreach (misses_of[key]) begin
      was_resident = 0;
      foreach (resident[i]) begin
        if (resident[i] == key) begin
          was_resident = 1;
        end
      end
      total += was_resident ? misses_of[key] : misses_of[key] - 1;
    end
    return total;
  endfunction

  // Rule M3: a tag write masks the read of its own way only, so a tile
  // resident in the other way still hits. Every miss of a resident tile, and
  // every miss of a tile beyond its first, fails.
  task automatic check_no_refetch(input string name, input int resident[$]);
    bit was_resident;
    int allowed;
    foreach (misses_of[key]) begin
      was_resident = 0;
      foreach (resident[i]) begin
        if (resident[i] == key) begin
          was_resident = 1;
        end
      end
      allowed = was_resident ? 0 : 1;
      if (misses_of[key] > allowed) begin
        fail(miss_where.exists(key) ? miss_where[key] : "command - row - lane -",
             $sformatf("case %s: misses of %s: %0d, %s (rule M3)", name, tile_text(key),
                       misses_of[key], was_resident ? "resident in the way that was not written"
                                                    : "at most 1"));
      end
    end
  endtask

  // Four-tile rows with the fourth tile in each bank column. Width 16T + 8
  // and offset 1008: a row from x0 = 16T - 6 to 16T - 1 reads tiles T - 1
  // and T up to the right edge (14 columns) and two wrapped tiles from
  // 16T + 8 - 1008 (9 columns), one in each bank column. At three reads the
  // last new tile of the wrapped piece takes the second slot, in bank column
  // (T + 2) mod 4.
  task automatic case_fourth_tile_columns();
    int width8[4];
    int tile_t;

    // fourth tile in bank column 0, 1, 2 and 3
    width8 = '{133, 135, 129, 131};
    for (int i = 0; i < 4; i++) begin
      tile_t = (8 * width8[i] - 8) / 16;
      check_model_case($sformatf("fourth tile in bank column %0d", (tile_t + 2) % 4), width8[i], 126,
                       16 * tile_t - 3, 0, '{0, 13, 16 * tile_t - 6, 1, 14, 22, 16 * tile_t + 8 - 1008, 1},
                       (RFE_READS < 4) ? 2 : 1, 4);
    end

    links_default();
    for (int i = 0; i < 4; i++) begin
      send_desc(1 + i, width8[i], 40, 126);
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 4; i++) begin
        tile_t = (8 * width8[i] - 8) / 16;
        for (int x = 16 * tile_t - 6; x <= 16 * tile_t - 1; x++) begin
          send_mc(x + 3, 20 + 5 * (x & 3) + i, 15, 15, 0, 0, 1 + i, 0);
        end
      end
      wait_idle();
      row_mode      = 1;
      row_ready_pct = 60;
    end
  endtask

  // Plain and padded ERP: DR-1, DR-2 and DR-8, cold then warm
  task automatic run_wrap();
    // DR-1 width 4000: tiles 248 (lanes 0-2), 249 (3-18), 0 (19-22)
    check_model_case("DR-1 plain", 500, 500, 3984, 0, '{0, 18, 3981, 1, 19, 22, 0, 1}, 2, 3);
    // DR-1 width 3840, offset 3784: tiles 235 (lanes 0-2), 236 (3-10), 0 (11-22)
    check_model_case("DR-1 padded", 480, 473, 0, -8, '{0, 10, 3773, 1, 11, 22, 0, 1}, 2, 3);
    // DR-8 width 1040, x = -19: tiles 63 (lanes 0-5), 64 (6-21), 0 (22)
    check_model_case("DR-8", 130, 130, 0, -19, '{0, 21, 1018, 1, 22, 22, 0, 1}, 2, 3);
    // DR-2 width 1104, x = -19: tiles 67 (lanes 0-5), 68 (6-21), 0 (22)
    check_model_case("DR-2 1104", 138, 138, 0, -19, '{0, 21, 1082, 1, 22, 22, 0, 1}, 2, 3);
    // no wraparound below an offset of 4: x = -10 clamps lanes 0-13 to column 0
    check_model_case("offset 3", 130, 3, 0, -10, '{0, 13, 0, 0, 14, 22, 1, 1}, 1, 1);
    // one piece, three tiles: 16k + 10 to 16k + 32
    check_model_case("three tiles", 130, 0, 333, 0, '{0, 22, 330, 1}, 1, 3);
    // width 1048, offset 1008, x = 1039: columns 1036-1047, then 40-50; tiles
    // 64, 65, 2 and 3, each in its own bank column
    check_model_case("four tiles", 131, 126, 1039, 0, '{0, 11, 1036, 1, 12, 22, 40, 1},
                     (RFE_READS < 4) ? 2 : 1, 4);

    send_desc(0, 500, 100, 500);    // plain ERP, width 4000
    send_desc(1, 480, 100, 473);    // padded ERP, width 3840, offset 3784
    send_desc(2, 130, 60, 130);     // width 1040
    send_desc(3, 138, 60, 138);     // width 1104
    send_desc(4, 138, 60, 130);     // width 1104, offset 1040
    fab_order = 3;

    // DR-1: shared bank, two tag reads, cold then warm
    for (int pass = 0; pass < 2; pass++) begin
      send_mc(3984, 20, 15, 15, 0, 0, 0, 0);
      send_mc(3984, 37, 15, 15, 0, 0, 0, 0);
      send_mc(0, 20, 15, 15, -8, 0, 1, 0);
      send_mc(8, 33, 15, 15, -16, 0, 1, 0);
      send_mc(1992, 10, 7, 7, 0, 0, 0, 1);
      send_mc(0, 10, 7, 7, -4, 0, 1, 1);
      wait_idle();
    end

    // DR-8: way 0 holds tile 64 (least recent), way 1 tile 32, then x = -19
    send_desc(2, 130, 60, 130);
    send_mc(1030, 24, 0, 15, 0, 0, 2, 0);
    wait_idle();
    send_mc(518, 24, 0, 15, 0, 0, 2, 0);
    wait_idle();
    send_mc(0, 24, 15, 15, -19, 0, 2, 0);
    wait_idle();

    // DR-2: widths 1040 and 1104, both edges, across tile-row parity changes
    for (int pass = 0; pass < 2; pass++) begin
      for (int slot = 2; slot <= 4; slot++) begin
        for (int x = -22; x <= 0; x++) begin
          send_mc(0, 6 + 4 * (x & 3), 15, 15, x, 0, slot, 0);
        end
        for (int x = (slot == 2 ? 1040 : 1104) - 20; x <= (slot == 2 ? 1040 : 1104) - 1; x++) begin
          send_mc(x, 30 + (x & 3), 15, 15, 0, 0, slot, 0);
        end
        wait_idle_queue(60);
      end
      // chroma and narrower blocks
      for (int x = -12; x <= 0; x++) begin
        send_mc(0, 9, 7, 7, x, 0, 2 + (x & 1), 1);
        send_mc(0, 14, urand(0, 15), 15, x - 3, 0, 3, 0);
      end
      wait_idle();
      row_mode      = 1;
      row_ready_pct = 60;
    end

    // four tiles: width 1048 (16k + 8) wraps at the right edge into column 8 or 40.
    // Offset 1008 gives tiles 64, 65, 2, 3 in four banks; offset 1040 tiles
    // 64, 65, 0, 1 in two.
    send_desc(5, 131, 40, 126);
    send_desc(6, 131, 40, 130);
    for (int pass = 0; pass < 2; pass++) begin
      for (int x = 1048 - 22; x <= 1048 - 1; x++) begin
        send_mc(x, 20 + (x & 7), 15, 15, 0, 0, 5, 0);
        send_mc(x, 60 - (x & 7), 15, 15, 0, 0, 6, 0);
      end
      for (int x = 524 - 11; x <= 524 - 1; x++) begin
        send_mc(x, 10 + (x & 3), 7, 7, 0, 0, 5, 1);
        send_mc(x, 30 - (x & 3), 7, 7, 0, 0, 6, 1);
      end
      wait_idle();
    end

    // wrap limits: offsets 4 and width8, below 4, above the width, far positions
    send_desc(5, 40, 20, 4);
    send_desc(6, 40, 20, 3);
    send_desc(7, 40, 20, 41);
    for (int slot = 5; slot <= 7; slot++) begin
      for (int i = 0; i < 12; i++) begin
        send_random_mc(slot, urand(0, 1), 0, 330, 0, 170, 60);
      end
      send_mc(0, 0, 15, 15, -300, -40, slot, 0);
      send_mc(316, 150, 15, 15, 40, 30, slot, 0);
    end
    wait_idle();

    case_tag_write_other_way();
    case_fourth_tile_columns();
  endtask

  // Subpictures: bounds, first match, no wrap, layout changes
  task automatic run_subpic();
    send_desc(0, 240, 136, 240);            // 1920x1088, would wrap without a layout
    send_desc(1, 100, 60, 0);
    send_subpic(0, 4, 0, 0, 60, 34);         // luma 0..479 x 0..271
    send_subpic(1, 4, 60, 0, 60, 34);        // luma 480..959
    send_subpic(2, 4, 0, 34, 120, 34);       // luma 0..959 x 272..543
    send_subpic(3, 4, 10, 10, 20, 20);       // inside entry 0: never chosen

    // edges of each subpicture, luma and chroma
    for (int pass = 0; pass < 2; pass++) begin
      send_mc(472, 100, 7, 7, 20, 0, 0, 0);
      send_mc(480, 100, 7, 7, -30, 0, 0, 0);
      send_mc(100, 0, 15, 15, 0, -10, 0, 0);
      send_mc(100, 264, 15, 15, 0, 12, 0, 0);
      send_mc(100, 272, 15, 15, 0, -12, 0, 0);
      send_mc(952, 536, 7, 7, 9, 9, 0, 0);
      send_mc(100, 100, 15, 15, 0, 0, 0, 0);
      send_mc(236, 50, 7, 7, 10, 0, 0, 1);
      send_mc(240, 50, 7, 7, -10, 0, 0, 1);
      send_mc(60, 132, 7, 7, 0, 6, 0, 1);
      send_mc(60, 136, 7, 7, 0, -6, 0, 1);
      // outside every subpicture: picture bounds, wraparound
      send_mc(1000, 600, 15, 15, -1010, 0, 0, 0);
      send_mc(1910, 600, 15, 15, 20, 0, 0, 0);
      send_mc(480, 300, 7, 7, 480, 0, 0, 1);
      wait_idle();
    end

    // random commands around the edges
    row_mode      = 1;
    row_ready_pct = 80;
    for (int i = 0; i < 120; i++) begin
      send_random_mc(0, urand(0, 1), 0, 1000, 0, 560, 40);
      if (i % 20 == 19) begin
        wait_idle_queue(40);
      end
    end
    wait_idle();

    // layout size above 16 is 16; entries past the size are not searched
    for (int i = 4; i < 16; i++) begin
      send_subpic(i, 20, 120 + 8 * (i - 4), 0, 8, 30);
    end
    send_mc(1000, 10, 15, 15, -20, 0, 0, 0);
    send_mc(1207, 200, 15, 15, 30, 0, 0, 0);
    send_mc(1850, 10, 15, 15, 40, 0, 0, 0);
    wait_idle();
    send_subpic(15, 15, 232, 0, 8, 30);     // size 15: entry 15 is not searched
    send_mc(1900, 10, 15, 15, 30, 0, 0, 0);
    send_mc(950, 10, 7, 7, 10, 0, 0, 1);
    send_subpic(0, 2, 0, 0, 60, 34);        // size 2
    send_mc(100, 300, 15, 15, 0, -40, 0, 0);
    send_subpic(0, 0, 0, 0, 60, 34);        // empty layout
    send_mc(100, 300, 15, 15, 0, -40, 0, 0);
    send_mc(4, 4, 15, 15, -30, 0, 0, 0);
    send_subpic(1, 1, 0, 0, 10, 10);        // entry 0 still holds 0..479
    send_mc(40, 40, 15, 15, 480, 0, 1, 0);
    wait_idle();

    // a subpicture past column 8191: tile_x modulo 512
    send_desc(2, 1023, 40, 0);
    send_subpic(0, 1, 1016, 0, 20, 40);     // luma 8128..8287
    send_mc(8180, 40, 15, 15, 100, 0, 2, 0);
    send_mc(4090, 20, 7, 7, 60, 0, 2, 1);
    send_mc(8150, 60, 15, 15, 0, 0, 2, 0);
    send_subpic(0, 0, 0, 0, 0, 0);
    wait_idle();
  endtask

  // Chroma: every size, interleaved pairs, wraparound and clamps
  task automatic run_chroma();
    send_desc(0, 240, 136, 0);
    send_desc(1, 130, 60, 130);
    send_desc(2, 96, 40, 90);
    for (int w = 0; w < 16; w++) begin
      for (int h = 0; h < 16; h += 5) begin
        send_mc(40 + 3 * w, 20 + h, w, h, 0, 0, 0, 1);
      end
    end
    wait_idle();
    row_mode      = 1;
    row_ready_pct = 80;
    for (int i = 0; i < 250; i++) begin
      case (i % 4)
        0: send_random_mc(0, 1, 0, 959, 0, 543, 30);
        1: send_random_mc(1, 1, 0, 519, 0, 239, 30);
        2: send_random_mc(2, 1, 0, 383, 0, 159, 30);
        default: send_random_mc(urand(0, 2), 0, 0, 700, 0, 300, 30);
      endcase
      if (i % 25 == 24) begin
        wait_idle_queue(40);
      end
    end
    // edges: left, right, top and bottom of each picture
    send_mc(0, 0, 7, 7, -5, -5, 0, 1);
    send_mc(956, 540, 7, 7, 5, 5, 0, 1);
    send_mc(0, 0, 7, 7, -9, 0, 1, 1);
    send_mc(516, 0, 7, 7, 6, 0, 1, 1);
    send_mc(380, 150, 7, 7, 4, 20, 2, 1);
    send_mc(0, 150, 7, 7, -6, 20, 2, 1);
    wait_idle();
  endtask

  // Waits until the engine and the fabric are idle, and fails when work is
  // still pending 'bound' cycles after the call
  task automatic wait_case(input string name, input int bound);
    int start;
    start = cycle;
    while (!idle() && cycle - start <= bound) begin
      @(negedge core_clk);
    end
    if (!idle()) begin
      fail(where_head(), $sformatf("case %s: watchdog: %0d rows still expected %0d cycles after the commands were queued",
                                   name, expected.size(), bound));
    end
    wait_idle();
  endtask

  // Fails when the last row of command 'last' left more than 'bound' cycles
  // after command 'first' was accepted
  task automatic check_case_span(input string name, input int first, input int last,
                                 input int last_row, input int bound);
    int span;
    if (!last_row_cycle.exists(last) || !accept_cycle.exists(first)) begin
      fail($sformatf("command %0d row %0d lane -", last, last_row),
           $sformatf("case %s: command or last row not seen", name));
      return;
    end
    span = last_row_cycle[last] - accept_cycle[first];
    $display("CASE %s: last row %0d cycles after command %0d, bound %0d", name, span, first, bound);
    if (span > bound) begin
      fail($sformatf("command %0d row %0d lane -", last, last_row),
           $sformatf("case %s: last row %0d cycles after command %0d, bound %0d", name, span, first,
                     bound));
    end
  endtask

  // CE-2 fill_claim_waiting_head (tests/cases/fill_claim_waiting_head.txt).
  // The head row waits on its own fill while rows behind it keep arriving; a
  // head that waits must not keep the fill off its bank. Zero-latency fabric,
  // beats back to back and held while fill_ready is low, row_ready high.
  task automatic case_fill_claim_waiting_head();
    int first;

    links_default();
    fab_lat_min = 0;
    fab_lat_max = 0;
    fab_order   = 0;
    fab_pick    = 0;

    // as the model's trace: tiles (0, 0) and (0, 1) cold, the same command behind
    send_desc(0, 100, 8, 0);
    wait_idle();
    first = accepted;
    send_mc(3, 3, 0, 0, 0, 0, 0, 0);
    send_mc(3, 3, 0, 0, 0, 0, 0, 0);
    wait_case("fill_claim_waiting_head", 200);
    check_case_span("fill_claim_waiting_head", first, first + 1, 7, 200);

    // the head misses tile 8 in banks 0 and 4 while six commands that hit
    // tiles 4 and 0 in the same banks queue up behind it
    send_mc(67, 3, 0, 0, 0, 0, 0, 0);
    wait_idle();
    first = accepted;
    send_mc(131, 3, 0, 0, 0, 0, 0, 0);
    for (int i = 0; i < 6; i++) begin
      send_mc((i % 2 == 0) ? 67 : 3, 3, 0, 0, 0, 0, 0, 0);
    end
    wait_case("fill_claim_waiting_head behind hits", 200);
    check_case_span("fill_claim_waiting_head behind hits", first, first + 6, 7, 200);
  endtask

  // Command 'index' among the last accepted, with the row and lane of its
  // first read of a tile
  function automatic string where_recent(input int index, input int key);
    foreach (recent[i]) begin
      if (recent[i].index == index) begin
        return where_command(recent[i], key);
      end
    end
    return $sformatf("command %0d row - lane -", index);
  endfunction

  // Replacement order (rule M8). Tiles A, B and C (tile_x = c, c + 16 and
  // c + 32) share a set in bank column c, at tile rows 0 and 1, so every
  // bank holds its own three-tile sequence. Each step reads one of them on
  // an idle engine: the order A B C B A C A B makes the victim way 0 at
  // step 3 and step 5 and way 1 at step 6, so a replacement bit stuck at
  // either value misses a resident tile or hits an evicted one.
  task automatic case_replacement_order();
    int order[8];
    int want[8];
    int first;
    int key;
    int got;
    int total;

    order = '{0, 1, 2, 1, 0, 2, 0, 1};
    want  = '{1, 1, 1, 0, 1, 1, 0, 1};    // misses of each tile, worked by hand
    links_default();
    send_desc(0, 100, 8, 0);              // 800 x 64, no wraparound; clears the cache
    wait_idle();
    total = 0;
    for (int step = 0; step < 8; step++) begin
      misses_of.delete();
      first = accepted;
      for (int c = 0; c < BANK_COLS; c++) begin
        // columns 16 tile_x + 4 to + 11, rows 0 to 7
        send_mc(16 * (c + 16 * order[step]) + 7, 3, 0, 0, 0, 0, 0, 0);
      end
      wait_idle();
      for (int c = 0; c < BANK_COLS; c++) begin
        for (int tile_y = 0; tile_y < 2; tile_y++) begin
          key = tile_key(0, 0, c + 16 * order[step], tile_y);
          got = misses_of.exists(key) ? misses_of[key] : 0;
          total += got;
          if (got != want[step]) begin
            fail(where_recent(first + c, key),
                 $sformatf("case replacement_order step %0d: misses of %s: %0d, by the replacement rule %0d (rule M8)",
                           step + 1, tile_text(key), got, want[step]));
          end
        end
      end
    end
    $display("CASE replacement_order: 8 steps in 4 bank columns, misses %0d, by the replacement rule 48", total);
  endtask

  // DR-3: cold misses under zero-latency and delayed fabrics, both beat orders
  task automatic run_cold();
    send_desc(0, 240, 136, 0);
    send_desc(1, 130, 60, 130);
    for (int phase = 0; phase < 4; phase++) begin
      send_desc(7, 10, 10, 0);        // clears the cache
      fab_lat_min = (phase < 2) ? 0 : 20;
      fab_lat_max = (phase < 2) ? 0 : 60;
      fab_order   = (phase == 0 || phase == 2) ? 0 : 1;
      fab_pick    = 0;
      // hits streaming on the banks while cold tiles arrive
      for (int i = 0; i < 10; i++) begin
        send_mc(20 + 24 * i, 8, 15, 15, 0, 0, 0, 0);
      end
      for (int i = 0; i < 24; i++) begin
        send_mc(20 + 24 * (i % 10), 8 + 2 * (i % 3), 15, 15, 0, 0, 0, 0);
        send_mc(300 + 37 * i, 100 + 9 * phase, 15, 15, 0, 0, 0, int'(i % 5 == 4));
        if (i % 6 == 5) begin
          send_mc(0, 30, 15, 15, -19 + i, 0, 1, 0);
        end
      end
      wait_idle();
    end
    // fills into banks that top-edge rows read in every cycle: rows go first
    send_mc(40, 0, 15, 15, 0, -20, 0, 0);
    wait_idle();
    fab_lat_min = 0;
    fab_lat_max = 0;
    fab_order   = 0;
    fab_pick    = 0;
    for (int i = 0; i < 8; i++) begin
      send_mc(40, 0, 15, 15, 0, -20, 0, 0);
      send_mc(40 + 64 * (i + 1), 0, 15, 15, 0, -20, 0, 0);
    end
    wait_idle();

    // the same with random row_ready
    row_mode      = 1;
    row_ready_pct = 70;
    fab_lat_min   = 0;
    fab_lat_max   = 3;
    fab_order     = 3;
    send_desc(7, 10, 10, 0);
    for (int i = 0; i < 40; i++) begin
      send_random_mc(0, urand(0, 1), 0, 900, 0, 500, 20);
    end
    wait_idle();

    case_fill_claim_waiting_head();
    case_replacement_order();
  endtask

  // More than eight tiles missing: tracker full, long fabric latency
  task automatic run_tracker();
    send_desc(0, 240, 136, 0);
    send_desc(1, 138, 60, 138);
    fab_lat_min    = 100;
    fab_lat_max    = 300;
    fab_order      = 2;
    fab_pick       = 1;
    miss_mode      = 1;
    miss_ready_pct = 50;
    for (int i = 0; i < 30; i++) begin
      send_mc(10 + 61 * i, 50 + 13 * (i % 7), 15, 15, 0, 0, 0, int'(i % 4 == 3));
      // the same tiles while they are still missing
      if (i % 3 == 0) begin
        send_mc(12 + 61 * i, 52 + 13 * (i % 7), 13, 13, 0, 0, 0, 0);
      end
      if (i % 5 == 0) begin
        send_mc(0, 40 + i, 15, 15, -20, 0, 1, 0);
      end
    end
    wait_idle();
    miss_mode = 2;
    fab_lat_min = 0;
    fab_lat_max = 400;
    for (int i = 0; i < 30; i++) begin
      send_random_mc(0, urand(0, 1), 0, 1900, 0, 1000, 100);
    end
    wait_idle();
    if (busy_most < TRK_ENTRIES) begin
      fail("command - row - lane -", $sformatf("tracker never held %0d misses (most %0d)",
                                               TRK_ENTRIES, busy_most));
    end

    case_fill_during_stall();
  endtask

  // A fill that completes while the lookup waiting on it is held in stage C.
  // Picture 48 x 288: a 16 x 2 luma command at (37, 24) or (37, 25) reads
  // tile column 2 only, rows 21 to 29 or 22 to 30 over tiles (2, 5), (2, 6)
  // and (2, 7), one miss each. Eight rows wait in the row queue, so the ninth
  // waits in stage C on the last tile's entry. The fabric answers the three
  // misses in each of the six orders. A tile is resident once its fill has
  // completed, so no tile is missed twice.
  task automatic case_fill_during_stall();
    int latency[3];
    int orders[6][3];
    int misses_before;

    orders = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    links_default();
    fab_order = 0;
    fab_pick  = 0;
    for (int row = 24; row <= 25; row++) begin
      foreach (orders[k]) begin
        send_desc(0, 6, 36, 0);
        wait_idle();
        // the miss answered first waits 2 cycles, the second 24, the third 48
        for (int i = 0; i < 3; i++) begin
          latency[orders[k][i]] = (i == 0) ? 2 : ((i == 1) ? 24 : 48);
        end
        fab_lat_next = '{latency[0], latency[1], latency[2]};
        misses_of.delete();
        misses_before = miss_count;
        send_mc(37, row, 15, 1, 0, 0, 0, 0);
        wait_idle();
        fab_lat_next.delete();
        $display("CASE fill_during_stall: row %0d, fills in order %0d%0d%0d: misses %0d, by the rule 3",
                 row, orders[k][0], orders[k][1], orders[k][2], miss_count - misses_before);
        foreach (misses_of[key]) begin
          if (misses_of[key] > 1) begin
            fail(miss_where[key], $sformatf("case fill_during_stall, row %0d, fills in order %0d%0d%0d: misses of %s: %0d, at most 1 (resident after its fourth beat)",
                                            row, orders[k][0], orders[k][1], orders[k][2],
                                            tile_text(key), misses_of[key]));
          end
        end
      end
    end
  endtask

  // Random row_ready with long low periods
  task automatic run_backpressure();
    send_desc(0, 240, 136, 0);
    send_desc(1, 130, 60, 130);
    row_mode       = 2;
    row_ready_pct  = 50;
    miss_mode      = 1;
    miss_ready_pct = 70;
    fab_lat_min    = 0;
    fab_lat_max    = 80;
    fab_gap_pct    = 20;
    for (int i = 0; i < 400; i++) begin
      case (urand(0, 5))
        0: send_random_mc(1, urand(0, 1), 0, 1039, 0, 400, 30);
        1: send_random_mc(0, 1, 0, 900, 0, 500, 20);
        default: send_random_mc(0, 0, 0, 300, 0, 80, 6);
      endcase
      if (i == 200) begin
        row_ready_pct = 20;
      end
      if (i % 20 == 19) begin
        wait_idle_queue(80);
      end
    end
    wait_idle();
  endtask

  // DR-4: packets behind a stalled row link, acknowledgements in order
  task automatic run_config();
    send_desc(0, 240, 136, 0);
    send_mc(100, 20, 15, 15, 0, 0, 0, 0);
    wait_idle();

    // row_ready low 60 cycles, 9 packets that keep the cache, then a hit
    row_low_left = 60;
    send_subpic(5, 0, 1, 1, 1, 1);
    for (int op = 3; op < 11; op++) begin
      send(other_word(op, take_id(), 64'hffff_ffff_ffff_ffff));
    end
    send_mc(100, 20, 15, 15, 0, 0, 0, 0);
    wait_idle();

    // the same with 9 descriptor packets, then a command that misses
    row_low_left = 60;
    for (int slot = 0; slot < 8; slot++) begin
      send_desc(slot, 240 - slot, 136, 0);
    end
    send_desc(0, 240, 136, 0);
    send_mc(100, 20, 15, 15, 0, 0, 0, 0);
    wait_idle();

    // every opcode and packets between commands, descriptors changing under traffic
    row_mode      = 1;
    row_ready_pct = 70;
    for (int i = 0; i < 200; i++) begin
      case (urand(0, 9))
        0: send_desc(urand(0, 1), urand(60, 240),
                     urand(30, 136), urand(0, 241));
        1: send(other_word(urand(3, 15), take_id(), {32'(urand(0, 32'h7fff_ffff)), 32'(urand(0, 32'h7fff_ffff))}));
        2: send_subpic(urand(0, 15), urand(0, 3),
                       urand(0, 60), urand(0, 30),
                       urand(1, 40), urand(1, 30));
        default: send_random_mc(urand(0, 1), urand(0, 1),
                                0, 900, 0, 500, 20);
      endcase
      if (i % 10 == 9) begin
        row_low_left = urand(0, 60);
        wait_idle_queue(40);
      end
    end
    for (int op = 0; op < 16; op++) begin
      if (op == 0) begin
        send_mc(10, 10, 3, 3, 0, 0, 0, 0);
      end else begin
        send(other_word(op, take_id(), 64'h0));
      end
    end
    wait_idle();
  endtask

  // DR-7: reset with eight misses outstanding, stale beats, offers during reset
  task automatic reset_engine(input int low_cycles, input bit [CMD_W-1:0] offer);
    beat_t stale;

    // the word on the link stays until it is taken; the packet follows it
    if (cmd_valid) begin
      while (cmd_queue.size() > 1) begin
        void'(cmd_queue.pop_back());
      end
    end else begin
      cmd_queue.delete();
    end
    cmd_queue.push_back(offer);

    // every port offered a transfer through reset
    row_low_left  = 0;
    miss_low_left = 0;
    row_mode      = 0;
    miss_mode     = 0;
    cmd_gap_pct   = 0;
    fab_gap_pct   = 0;
    fab_pause     = 0;
    fab_stale     = 1;
    for (int i = 0; i < 3; i++) begin
      stale.entry = urand(0, TRK_ENTRIES - 1);
      stale.beat  = urand(0, 3);
      stale.ready = 0;
      stale.stale = 1;
      stale.data  = {LINE_W / 32 {32'hdead_beef}};
      beats.push_back(stale);
    end
    for (int i = 0; i < REF_SUBPICS; i++) begin
      subpic_written[i] = 0;
    end
    core_rst_n    = 1'b0;
    wait_cycles(low_cycles);
    core_rst_n    = 1'b1;
    // stale beats go first, before any new miss can take their entries
    while (beats.size() > 0 || fill_valid || cmd_queue.size() > 0 || expected.size() > 0) begin
      @(negedge core_clk);
    end
    fab_stale = 0;
  endtask

  // CE-1 reset_stale_beat (tests/cases/reset_stale_beat.txt). Command 1
  // misses tiles (0, 0) and (0, 1); beats 0 and 2 of the first miss are
  // written, then beat 1 of the second miss is offered in the first cycle of a
  // 4-cycle reset and held until it transfers. The fabric drops both misses.
  // After the reset command 2 misses tiles (16, 0) and (16, 1), in the same
  // banks and set, and one of its misses takes the held beat's entry: a beat
  // counted for that entry would leave a line of the new tile unwritten.
  task automatic case_reset_stale_beat();
    beat_t held;
    int    first_entry;
    int    held_entry;
    int    misses_at_reset;
    int    stale_before;
    int    wait_count;
    bit    held_found;
    bit    entry_reused;

    links_default();
    fab_lat_min = 0;
    fab_lat_max = 0;
    fab_order   = 0;
    fab_pick    = 0;
    send_desc(0, 100, 8, 0);
    wait_idle();

    // command 1: both misses out, no beat offered yet
    fab_pause = 1;
    send_mc(3, 3, 0, 0, 0, 0, 0, 0);
    wait_count = 0;
    while (busy_count < 2 && wait_count < 200) begin
      @(negedge core_clk);
      wait_count++;
    end
    if (!outstanding.exists(tile_key(0, 0, 0, 0)) || !outstanding.exists(tile_key(0, 0, 0, 1))) begin
      fail(where_head(), "case reset_stale_beat: the two misses of command 1 did not leave");
      fab_pause = 0;
      wait_idle();
      return;
    end
    first_entry = outstanding[tile_key(0, 0, 0, 0)];
    held_entry  = outstanding[tile_key(0, 0, 0, 1)];

    // beats 0 and 2 of the first miss only; beat 1 of the second is kept back
    held_found = 0;
    for (int i = beats.size() - 1; i >= 0; i--) begin
      if (beats[i].entry == held_entry && beats[i].beat == 1) begin
        held       = beats[i];
        held_found = 1;
      end
      if (!(beats[i].entry == first_entry && (beats[i].beat == 0 || beats[i].beat == 2))) begin
        beats.delete(i);
      end
    end
    fab_pause = 0;
    wait_count = 0;
    while ((beats.size() > 0 || fill_valid) && wait_count < 200) begin
      @(negedge core_clk);
      wait_count++;
    end
    if (!held_found) begin
      fail(where_head(), $sformatf("case reset_stale_beat: beat 1 of entry %0d not in the fabric", held_entry));
    end
    if (entry_left[first_entry] != 2) begin
      fail(where_head(), $sformatf("case reset_stale_beat: %0d beats of entry %0d taken, expected 2",
                                   4 - entry_left[first_entry], first_entry));
    end

    // reset: the held beat is offered at its first edge and stays there
    stale_before = stale_taken;
    held.ready   = 0;
    beats.push_back(held);
    fab_stale    = 1;
    send(desc_word(0, 100, 8, 0, 1, take_id()));
    core_rst_n   = 1'b0;
    wait_cycles(4);
    core_rst_n   = 1'b1;
    if (!(fill_valid && offered.stale && offered.entry == held_entry && offered.beat == 1)) begin
      fail(where_head(), "case reset_stale_beat: the held beat is not on the fill link at the end of reset");
    end

    // it transfers before any miss after the reset
    misses_at_reset = miss_count;
    wait_count      = 0;
    while (stale_taken == stale_before && wait_count < 20) begin
      @(negedge core_clk);
      wait_count++;
    end
    if (stale_taken == stale_before) begin
      fail(where_head(), "case reset_stale_beat: the held beat did not transfer within 20 cycles of the reset");
    end
    if (miss_count != misses_at_reset) begin
      fail(where_head(), "case reset_stale_beat: a miss left before the held beat transferred");
    end
    fab_stale = 0;

    // command 2: new tiles in the same banks and set, beats 3, 1, 0, 2
    fab_order    = 4;
    fab_lines    = '{3, 1, 0, 2};
    entry_reused = 0;
    send_mc(259, 3, 0, 0, 0, 0, 0, 0);
    do begin
      @(negedge core_clk);
      if (entry_busy[held_entry]) begin
        entry_reused = 1;
      end
    end while (!idle());
    wait_cycles(4);
    if (!entry_reused) begin
      fail($sformatf("command %0d row - lane -", accepted - 1),
           $sformatf("case reset_stale_beat not reached: no miss after the reset took entry %0d",
                     held_entry));
    end
    $display("CASE reset_stale_beat: beat 1 of entry %0d held through reset, taken as fill_ready rose, entry reused by command %0d",
             held_entry, accepted - 1);
  endtask

  task automatic run_reset();
    int wait_count;

    // the first commands after the initial reset: every descriptor is zero
    for (int slot = 0; slot < 8; slot++) begin
      send_mc(50, 50, 15, 15, 3, 3, slot, 0);
      send_mc(50, 50, 7, 7, 3, 3, slot, 1);
    end
    wait_idle();
    send_desc(0, 240, 136, 0);
    send_desc(1, 130, 60, 130);
    send_mc(100, 20, 15, 15, 0, 0, 0, 0);
    wait_idle();

    // eight misses outstanding in a slow fabric, rows streaming, then reset for
    // 4 cycles. Rows of three tiles, first row at line 3.
    row_mode      = 1;
    row_ready_pct = 50;
    fab_lat_min   = 150;
    fab_lat_max   = 250;
    for (int i = 0; i < 12; i++) begin
      send_mc(100, 20, 15, 15, 0, 0, 0, 0);
      send_mc(16 * (20 + 4 * i) + 13, 206 + 24 * (i % 3), 15, 15, 0, 0, 0, 0);
    end
    wait_count = 0;
    while (busy_count < TRK_ENTRIES && wait_count < 20000) begin
      @(negedge core_clk);
      wait_count++;
    end
    fab_pause = 1;
    if (busy_count < TRK_ENTRIES) begin
      fail(where_head(), $sformatf("only %0d misses outstanding before reset", busy_count));
    end
    stale_taken = 0;
    reset_engine(4, desc_word(0, 240, 136, 0, 1, take_id()));
    if (stale_taken == 0) begin
      fail("command - row - lane -", "no stale beat was accepted after reset");
    end
    send_desc(1, 130, 60, 130);
    for (int i = 0; i < 6; i++) begin
      send_mc(100, 20, 15, 15, 0, 0, 0, 0);
      send_mc(16 * (20 + 4 * i) + 13, 206, 15, 15, 0, 0, 0, 0);
    end
    send_mc(0, 30, 15, 15, -19, 0, 1, 0);
    wait_idle();

    // reset of one cycle with the output FIFO full, the command offered throughout
    row_low_left = 80;
    for (int i = 0; i < 4; i++) begin
      send_mc(100, 20, 15, 15, 0, 0, 0, 0);
    end
    wait_cycles(60);
    reset_engine(1, desc_word(3, 10, 10, 0, 1, take_id()));
    send_desc(0, 240, 136, 0);
    send_mc(100, 20, 15, 15, 0, 0, 0, 0);
    wait_idle();

    // reset while a packet waits behind misses
    fab_lat_min = 40;
    fab_lat_max = 80;
    send_mc(600, 300, 15, 15, 0, 0, 0, 0);
    send_desc(2, 100, 100, 0);
    wait_cycles(20);
    reset_engine(2, desc_word(0, 240, 136, 0, 1, take_id()));
    send_mc(600, 300, 15, 15, 0, 0, 0, 0);
    send_mc(700, 300, 15, 15, 0, 0, 0, 1);
    wait_idle();

    case_reset_stale_beat();
  endtask

  // Second review, case 1: a slot reused for a new picture
  task automatic run_slot_reuse();
    send_desc(2, 120, 68, 0);
    for (int pass = 0; pass < 4; pass++) begin
      for (int i = 0; i < 8; i++) begin
        send_mc(40 + 50 * i, 30, 15, 15, 0, 0, 2, int'(i % 4 == 3));
      end
      case (pass)
        0: send_desc(2, 120, 68, 0);    // same slot, same size, new picture
        1: send_desc(5, 120, 68, 0);    // another slot: cache cleared, same picture
        2: send_desc(2, 60, 34, 60);    // same slot, new size with wraparound
        default: ;
      endcase
    end
    wait_idle();
    // descriptors of the slot between commands, no waiting
    row_mode      = 1;
    row_ready_pct = 60;
    for (int i = 0; i < 60; i++) begin
      send_mc(urand(0, 400), urand(0, 200), 15, 15, 0, 0, 2,
              urand(0, 1));
      if (i % 6 == 5) begin
        send_desc(2, urand(60, 120), 68, urand(0, 1) * 60);
      end
    end
    wait_idle();
  endtask

  // Random: descriptors, layouts, opcodes, positions to the limits, link settings
  task automatic run_random();
    for (int block = 0; block < 6; block++) begin
      links_random();
      for (int slot = 0; slot < 8; slot++) begin
        if (urand(0, 3) != 0) begin
          send(desc_word(slot, urand(0, 1023) >> urand(0, 9),
                         urand(0, 1023) >> urand(0, 9),
                         urand(0, 1023) >> urand(0, 9),
                         urand(0, 1), take_id()));
        end
      end
      if (urand(0, 1) == 1) begin
        for (int i = 0; i < 4; i++) begin
          send_subpic(i, urand(0, 5), urand(0, 100),
                      urand(0, 60), urand(1, 100),
                      urand(1, 60));
        end
      end
      for (int i = 0; i < 60; i++) begin
        case (urand(0, 11))
          0: send(other_word(urand(3, 15), take_id(), {32'(urand(0, 32'h7fff_ffff)), 32'(urand(0, 32'h7fff_ffff))}));
          1: send(mc_word(urand(0, 8191), urand(0, 8191),
                          urand(0, 15), urand(0, 15),
                          urand(0, 16383) - 8192,
                          urand(0, 16383) - 8192,
                          urand(0, 7), urand(0, 1), take_id()));
          2: send_mc((urand(0, 1) == 1) ? 8191 : 0,
                     (urand(0, 1) == 1) ? 8191 : 0, 15, 15,
                     (urand(0, 1) == 1) ? 8191 : -8192,
                     (urand(0, 1) == 1) ? 8191 : -8192,
                     urand(0, 7), urand(0, 1));
          default: send_random_mc(urand(0, 7), urand(0, 1),
                                  0, 1200, 0, 700, 80);
        endcase
      end
      wait_idle();
      if (block == 3) begin
        reset_engine(urand(1, 3), other_word(3, take_id(), 64'h0));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Every bench variable set here, since gate-level runs start them at random
  task automatic init_state();
    cycle            = 0;
    errors           = 0;
    accepted         = 0;
    next_id          = 0;
    last_progress    = 0;
    row_low_left     = 0;
    miss_low_left    = 0;
    busy_count       = 0;
    busy_most        = 0;
    rows_one_slot    = 0;
    rows_two_slot    = 0;
    tiles_most       = 0;
    miss_count       = 0;
    stale_taken      = 0;
    no_miss_expected = 0;
    reset_seen       = 0;
    rst_prev1        = 0;
    rst_prev2        = 0;
    fill_opened      = 0;
    cmd_opened       = 0;
    row_held         = 0;
    miss_held        = 0;
    offered.stale    = 1;
    for (int e = 0; e < TRK_ENTRIES; e++) begin
      entry_busy[e] = 0;
      entry_left[e] = 0;
      entry_key[e]  = 0;
    end
    for (int i = 0; i < 4; i++) begin
      fab_lines[i] = i;
    end
    for (int i = 0; i < REF_SUBPICS; i++) begin
      subpic_written[i] = 0;
    end
    expected.delete();
    pending.delete();
    cmd_queue.delete();
    beats.delete();
    outstanding.delete();
    misses_of.delete();
    miss_where.delete();
    recent.delete();
  endtask

  initial begin
    init_state();
    model = new(RFE_READS);
    links_default();
    core_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    case (test)
      "workload":     run_workload();
      "wrap":         run_wrap();
      "subpic":       run_subpic();
      "chroma":       run_chroma();
      "cold":         run_cold();
      "tracker":      run_tracker();
      "backpressure": run_backpressure();
      "config":       run_config();
      "reset":        run_reset();
      "slot_reuse":   run_slot_reuse();
      "random":       run_random();
      default:        fail("command - row - lane -", $sformatf("unknown test %s", test));
    endcase
    wait_idle();

    $display("BENCH: test %s seed %0d: %0d words, %0d misses, most %0d outstanding, %0d cycles",
             test, seed, accepted, miss_count, busy_most, cycle);
    $display("BENCH: rows of one issue slot %0d, of two %0d, most tiles in a row %0d",
             rows_one_slot, rows_two_slot, tiles_most);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
