// -----------------------------------------------------------------------------
// rfe_data_tb.sv : unit bench of data banks, crossbar and output
// -----------------------------------------------------------------------------

// The bench stands in for issue, the fill path and the splitter's lane map.
// It drives every input on the falling edge and checks on the falling edge,
// so that it reads settled outputs and never races the rising edge.
module rfe_data_tb;
  import rfe_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int POOL       = 32;     // tile lines in use per bank
  localparam int WATCHDOG   = 3000;   // cycles without a transfer while rows wait
  localparam int MAX_ERRORS = 10;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst;

  always #0.5 core_clk = ~core_clk;

  always_ff @(posedge core_clk) begin
    rst <= ~core_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic                          scan_en = 1'b0;
  logic [BANKS-1:0]              bank_rd_en = '0;
  logic [BANKS-1:0][DADDR_W-1:0] bank_rd_addr = '0;
  logic [BANKS-1:0]              bank_next_use = '0;
  issue_t                        iss = '0;
  logic [BANKS-1:0]              bank_wr_req = '0;
  logic [DADDR_W-1:0]            bank_wr_addr = '0;
  logic [LINE_W-1:0]             bank_wr_data = '0;
  logic [BANKS-1:0]              bank_claim;
  logic [BANKS-1:0][LINE_W-1:0]  bank_rd_data;
  logic                          map_we = 1'b0;
  logic [1:0]                    map_widx = '0;
  lane_map_t                     map_wdata = '0;
  logic                          map_free;
  logic                          xo_valid;
  logic                          xo_last;
  logic [LANES-1:0]              xo_mask;
  logic [ROW_W-1:0]              xo_data;
  logic [SB_W-1:0]               xo_sb;
  logic                          xbar_idle;
  logic                          row_valid;
  logic                          row_ready = 1'b0;
  logic [ROW_W-1:0]              row_data;
  logic [SB_W-1:0]               row_sb;
  logic                          out_credit;
  logic                          out_idle;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rfe_dbank u_dbank (
      .clk      (core_clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .rd_en    (bank_rd_en[b]),
      .rd_addr  (bank_rd_addr[b]),
      .next_use (bank_next_use[b]),
      .wr_req   (bank_wr_req[b]),
      .wr_addr  (bank_wr_addr),
      .wr_data  (bank_wr_data),
      .claim    (bank_claim[b]),
      .rd_data  (bank_rd_data[b])
    );
  end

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

  rfe_out u_out (
    .clk        (core_clk),
    .rst        (rst),
    .rst_port_n (core_rst_n),
    .scan_en    (scan_en),
    .xo_valid   (xo_valid),
    .xo_last    (xo_last),
    .xo_mask    (xo_mask),
    .xo_data    (xo_data),
    .xo_sb      (xo_sb),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_data   (row_data),
    .row_sb     (row_sb),
    .credit     (out_credit),
    .idle       (out_idle)
  );

  // ---------------------------------------------------------------------------
  // Model state
  // ---------------------------------------------------------------------------

  typedef logic [LINE_SAMPLES-1:0][SAMPLE_W-1:0] line_t;
  typedef logic [LANES-1:0][SAMPLE_W-1:0]        row_lanes_t;

  // one issue slot, as issue would send it
  typedef struct packed {
    logic                              ack;
    logic [15:0]                       cmd;
    logic [4:0]                        row;
    logic                              slot;
    logic                              last_slot;
    logic                              parity;
    logic [1:0]                        map_idx;
    logic [SB_W-1:0]                   sb;
    logic [RFE_READS-1:0]              used;
    logic [RFE_READS-1:0][1:0]         col;
    logic [RFE_READS-1:0][DADDR_W-1:0] addr;
  } slot_rec_t;

  // one row expected on the link
  typedef struct packed {
    logic [15:0]  cmd;
    logic [4:0]   row;
    logic [31:0]  issue_cycle;
    logic [SB_W-1:0] sb;
    row_lanes_t   data;
  } exp_row_t;

  // one slot expected at the crossbar output
  typedef struct packed {
    logic [15:0]      cmd;
    logic [4:0]       row;
    logic             slot;
    logic [31:0]      issue_cycle;
    logic             last;
    logic [LANES-1:0] mask;
    logic [SB_W-1:0]  sb;
    row_lanes_t       data;
  } exp_slot_t;

  // a map entry that waits for map_free
  typedef struct packed {
    logic [1:0]  idx;
    logic [15:0] cmd;
    logic [31:0] last_cycle;
  } map_wait_t;

  line_t             shadow [BANKS][256];
  lane_sel_t [LANES-1:0] bench_lanes [MAP_ENTRIES];
  logic [MAP_ENTRIES-1:0] map_busy;

  slot_rec_t   slot_q [$];
  exp_row_t    exp_q [$];
  exp_slot_t   xo_q [$];
  map_wait_t   free_q [$];
  logic [31:0] reach_q [$];   // cycles at which rows' last slots issued
  logic [31:0] first_q [$];   // cycles at which first slots of two issued
  logic [31:0] second_q [$];  // cycles at which their second slots issued

  row_lanes_t  part_exp;
  int          credits;
  logic        credit_back;
  int          cycle;
  int          errors;
  int          cmd_count;
  int          ack_count;
  int          row_count;
  int          two_slot_rows;
  int          transfers;
  int          last_transfer;
  int          last_issue;
  int          rows_in_out;
  int          max_rows_in_out;
  int          max_latency;
  int          min_latency;
  int          resets;

  // fill engine
  typedef enum logic [1:0] {FILL_IDLE, FILL_REQ, FILL_HOLD} fill_state_t;
  fill_state_t fill_state;
  int          fill_bank;
  logic [BANKS-1:0] exp_claim;
  logic        claim_checked;

  // run settings
  string       test;
  int          seed;
  int          target_cmds;
  int          fill_percent;
  int          ready_percent;
  int          two_slot_percent;
  int          ack_percent;
  int          issue_percent;
  int          max_rows;
  logic        in_reset;
  int          reset_hold;
  int          ready_phase;
  int          stream_first;
  int          stream_last;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic int unsigned pick(int unsigned n);
    return $urandom % n;
  endfunction

  function automatic logic [DADDR_W-1:0] pool_addr(int k);
    return DADDR_W'((k * 37 + 5) % 256);
  endfunction

  function automatic line_t random_line();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [BANKS-1:0] slot_banks(slot_rec_t rec);
    logic [BANKS-1:0] banks;
    banks = '0;
    if (!rec.ack) begin
      for (int p = 0; p < RFE_READS; p++) begin
        if (rec.used[p]) begin
          banks[{rec.parity, rec.col[p]}] = 1'b1;
        end
      end
    end
    return banks;
  endfunction

  task automatic fail(string msg);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, msg);
    $error("%s", msg);
    if (errors >= MAX_ERRORS) begin
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Command generation
  // ---------------------------------------------------------------------------

  // A command gets a lane map entry, then its rows enter the issue queue.
  task automatic new_command();
    int               idx;
    int               nslots;
    int               nrows;
    logic [1:0][RFE_READS-1:0]      used;
    logic [1:0][RFE_READS-1:0][1:0] col;
    lane_map_t        map;
    slot_rec_t        rec;
    logic [7:0]       id;

    id = 8'(cmd_count);

    // acknowledgement
    if (pick(100) < ack_percent) begin
      rec = '0;
      rec.ack = 1'b1;
      rec.cmd = 16'(cmd_count);
      rec.last_slot = 1'b1;
      rec.map_idx = 2'(pick(MAP_ENTRIES));
      rec.parity = 1'(pick(2));
      rec.sb = {id, 4'(pick(16)), 3'(pick(8)), 1'b1};
      slot_q.push_back(rec);
      cmd_count++;
      ack_count++;
      return;
    end

    idx = -1;
    for (int e = 0; e < MAP_ENTRIES; e++) begin
      if (!map_busy[e] && idx < 0) begin
        idx = e;
      end
    end
    if (idx < 0) begin
      return;
    end

    nslots = (pick(100) < two_slot_percent) ? 2 : 1;
    nrows = 1 + pick(max_rows);

    // ports read in each slot, and their bank columns
    used = '0;
    col = '0;
    for (int s = 0; s < nslots; s++) begin
      logic [3:0][1:0] perm;
      for (int c = 0; c < BANK_COLS; c++) begin
        perm[c] = 2'(c);
      end
      if (RFE_READS != BANK_COLS) begin
        for (int c = BANK_COLS - 1; c > 0; c--) begin
          int j;
          logic [1:0] t;
          j = pick(c + 1);
          t = perm[c];
          perm[c] = perm[j];
          perm[j] = t;
        end
      end
      while (used[s] == '0) begin
        used[s] = RFE_READS'($urandom);
      end
      for (int p = 0; p < RFE_READS; p++) begin
        col[s][p] = perm[p];
      end
    end

    // lane map: zero lanes carry random slot, port and offset, which the
    // crossbar must ignore
    map = '0;
    map.port_col = col;
    for (int i = 0; i < LANES; i++) begin
      int s;
      int p;
      map.lane[i].offset = 4'(pick(LINE_SAMPLES));
      if (pick(100) < 15) begin
        map.lane[i].zero = 1'b1;
        map.lane[i].slot = 1'(pick(2));
        map.lane[i].port = 2'(pick(RFE_READS));
      end else begin
        s = pick(nslots);
        do begin
          p = pick(RFE_READS);
        end while (!used[s][p]);
        map.lane[i].slot = 1'(s);
        map.lane[i].port = 2'(p);
      end
    end

    map_we = 1'b1;
    map_widx = 2'(idx);
    map_wdata = map;
    map_busy[idx] = 1'b1;
    bench_lanes[idx] = map.lane;

    for (int r = 0; r < nrows; r++) begin
      logic parity;
      parity = 1'(pick(2));
      for (int s = 0; s < nslots; s++) begin
        rec = '0;
        rec.cmd = 16'(cmd_count);
        rec.row = 5'(r);
        rec.slot = 1'(s);
        rec.last_slot = (s == nslots - 1);
        rec.parity = parity;
        rec.map_idx = 2'(idx);
        rec.sb = {id, 5'(r), (r == nrows - 1), (r == 0), 1'b0};
        rec.used = used[s];
        rec.col = col[s];
        for (int p = 0; p < RFE_READS; p++) begin
          rec.addr[p] = pool_addr(pick(POOL));
        end
        slot_q.push_back(rec);
      end
      row_count++;
      if (nslots == 2) begin
        two_slot_rows++;
      end
    end
    cmd_count++;
  endtask

  // ---------------------------------------------------------------------------
  // Issue model
  // ---------------------------------------------------------------------------

  // Expected lanes of one slot, read from the shadow banks as the macro reads
  // them at the coming edge.
  task automatic expect_slot(slot_rec_t rec);
    exp_row_t  e;
    exp_slot_t x;
    x.cmd = rec.cmd;
    x.row = rec.row;
    x.slot = rec.slot;
    x.issue_cycle = 32'(cycle);
    x.last = rec.last_slot;
    x.sb = rec.sb;
    x.mask = '0;
    x.data = '0;
    if (rec.ack) begin
      part_exp = '0;
      x.mask = '1;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        lane_sel_t sel;
        sel = bench_lanes[rec.map_idx][i];
        if (sel.zero) begin
          if (rec.last_slot) begin
            part_exp[i] = '0;
            x.mask[i] = 1'b1;
          end
        end else if (sel.slot == rec.slot) begin
          int b;
          b = int'({rec.parity, rec.col[sel.port]});
          part_exp[i] = shadow[b][rec.addr[sel.port]][sel.offset];
          x.mask[i] = 1'b1;
          x.data[i] = part_exp[i];
        end
      end
    end
    xo_q.push_back(x);
    if (rec.last_slot) begin
      e.cmd = rec.cmd;
      e.row = rec.row;
      e.issue_cycle = 32'(cycle);
      e.sb = rec.sb;
      e.data = part_exp;
      exp_q.push_back(e);
      reach_q.push_back(32'(cycle));
      if (!rec.ack && rec.sb[2]) begin
        map_wait_t w;
        w.idx = rec.map_idx;
        w.cmd = rec.cmd;
        w.last_cycle = 32'(cycle);
        free_q.push_back(w);
      end
    end else begin
      first_q.push_back(32'(cycle));
    end
    if (rec.slot) begin
      second_q.push_back(32'(cycle));
    end
  endtask

  task automatic issue_step();
    logic      go;
    slot_rec_t rec;

    bank_rd_en = '0;
    iss = '0;
    go = 1'b0;

    if (slot_q.size() > 0 && !in_reset) begin
      rec = slot_q[0];
      if (rec.slot) begin
        // Second slot: next_use has kept fills off its banks. It may wait,
        // as a second slot that waits for its tile does; nothing else goes
        // in between.
        if ((slot_banks(rec) & bank_claim) != '0) begin
          fail($sformatf("cmd %0d row %0d: second slot finds a claimed bank", rec.cmd, rec.row));
        end
        go = pick(100) < issue_percent;
      end else if (credits > 0 && pick(100) < issue_percent && (slot_banks(rec) & bank_claim) == '0) begin
        go = 1'b1;
        credits--;
      end
    end

    if (go) begin
      void'(slot_q.pop_front());
      for (int p = 0; p < RFE_READS; p++) begin
        if (rec.used[p] && !rec.ack) begin
          bank_rd_en[{rec.parity, rec.col[p]}] = 1'b1;
          bank_rd_addr[{rec.parity, rec.col[p]}] = rec.addr[p];
        end
      end
      iss.valid = 1'b1;
      iss.ack = rec.ack;
      iss.map_idx = rec.map_idx;
      iss.slot = rec.slot;
      iss.last_slot = rec.last_slot;
      iss.parity = rec.parity;
      iss.sb = rec.sb;
      expect_slot(rec);
      last_issue = cycle;
    end

    // banks of the slot that goes next
    bank_next_use = (slot_q.size() > 0 && !in_reset) ? slot_banks(slot_q[0]) : '0;
  endtask

  // ---------------------------------------------------------------------------
  // Fill model
  // ---------------------------------------------------------------------------

  task automatic fill_step(logic allow_new);
    int k;
    case (fill_state)
      FILL_REQ: begin
        if (bank_claim[fill_bank]) begin
          // written at the coming edge; address and data stay until then
          shadow[fill_bank][bank_wr_addr] = bank_wr_data;
          bank_wr_req = '0;
          fill_state = FILL_HOLD;
        end else if (in_reset) begin
          // cancelled before its claim: nothing is written
          bank_wr_req = '0;
          fill_state = FILL_IDLE;
        end
      end
      FILL_HOLD: begin
        fill_state = FILL_IDLE;
      end
      default: begin
      end
    endcase
    if (fill_state == FILL_IDLE && allow_new && !in_reset) begin
      fill_bank = pick(BANKS);
      k = pick(POOL);
      bank_wr_req = '0;
      bank_wr_req[fill_bank] = 1'b1;
      bank_wr_addr = pool_addr(k);
      bank_wr_data = random_line();
      fill_state = FILL_REQ;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks of one cycle
  // ---------------------------------------------------------------------------

  task automatic check_outputs();
    exp_row_t e;
    int       latency;
    logic     part_held;

    // claim follows request, next use and the last claim
    if (claim_checked && bank_claim != exp_claim) begin
      fail($sformatf("claim %b, expected %b", bank_claim, exp_claim));
    end

    // credits come back one per transfer; issue counts a pulse at the edge
    // that ends it, so it is spent from the next cycle on
    credit_back = out_credit;

    // lane map entries come free three cycles after their last row issued
    if (free_q.size() > 0 && int'(free_q[0].last_cycle) + 3 == cycle) begin
      if (!map_free) begin
        fail($sformatf("cmd %0d: map_free missing for entry %0d", free_q[0].cmd, free_q[0].idx));
      end else begin
        map_busy[free_q[0].idx] = 1'b0;
        void'(free_q.pop_front());
      end
    end else if (map_free) begin
      fail("map_free without a finished command");
    end

    // crossbar output, four cycles after issue
    if (xo_valid) begin
      if (xo_q.size() == 0 || int'(xo_q[0].issue_cycle) + 4 != cycle) begin
        fail("crossbar output without an issued slot");
      end else begin
        exp_slot_t x;
        x = xo_q.pop_front();
        if (xo_last !== x.last || xo_sb !== x.sb || xo_mask !== x.mask) begin
          fail($sformatf("cmd %0d row %0d slot %0d: crossbar last %b sb %h mask %h, expected %b %h %h",
                         x.cmd, x.row, x.slot, xo_last, xo_sb, xo_mask, x.last, x.sb, x.mask));
        end
        for (int i = 0; i < LANES; i++) begin
          if (x.mask[i] && xo_data[i*SAMPLE_W +: SAMPLE_W] !== x.data[i]) begin
            fail($sformatf("cmd %0d row %0d slot %0d lane %0d: crossbar %h, expected %h", x.cmd, x.row,
                           x.slot, i, xo_data[i*SAMPLE_W +: SAMPLE_W], x.data[i]));
          end
        end
      end
    end else if (xo_q.size() > 0 && int'(xo_q[0].issue_cycle) + 4 == cycle) begin
      fail($sformatf("cmd %0d row %0d slot %0d: crossbar output missing", xo_q[0].cmd, xo_q[0].row, xo_q[0].slot));
    end

    // rows that have reached the output stage
    while (reach_q.size() > 0 && int'(reach_q[0]) + 5 <= cycle) begin
      void'(reach_q.pop_front());
      rows_in_out++;
    end
    if (rows_in_out > max_rows_in_out) begin
      max_rows_in_out = rows_in_out;
    end

    // a first slot is in the row register from five cycles after its issue
    // until its second slot reaches the crossbar output
    while (second_q.size() > 0 && int'(second_q[0]) + 4 < cycle) begin
      void'(first_q.pop_front());
      void'(second_q.pop_front());
    end
    part_held = first_q.size() > 0 && int'(first_q[0]) + 5 <= cycle;

    // idle flags
    if (xbar_idle !== (last_issue + 4 < cycle)) begin
      fail($sformatf("xbar idle %b, last issue in cycle %0d", xbar_idle, last_issue));
    end
    if (out_idle !== (rows_in_out == 0 && !part_held)) begin
      fail($sformatf("out idle %b with %0d rows in the output stage", out_idle, rows_in_out));
    end

    // row link
    if (row_valid && row_ready) begin
      if (exp_q.size() == 0) begin
        fail($sformatf("row with sb %h, none expected", row_sb));
      end else begin
        e = exp_q.pop_front();
        if (row_sb !== e.sb) begin
          fail($sformatf("cmd %0d row %0d: sb %h, expected %h", e.cmd, e.row, row_sb, e.sb));
        end
        for (int i = 0; i < LANES; i++) begin
          if (row_data[i*SAMPLE_W +: SAMPLE_W] !== e.data[i]) begin
            fail($sformatf("cmd %0d row %0d lane %0d: %h, expected %h", e.cmd, e.row, i,
                           row_data[i*SAMPLE_W +: SAMPLE_W], e.data[i]));
          end
        end
        latency = cycle - int'(e.issue_cycle);
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (latency < min_latency) begin
          min_latency = latency;
        end
        if (stream_first < 0) begin
          stream_first = cycle;
        end
        stream_last = cycle;
      end
      transfers++;
      rows_in_out--;
      last_transfer = cycle;
    end
  endtask

  // row_ready of this cycle, by run
  task automatic drive_ready();
    case (test)
      "stream": begin
        row_ready = 1'b1;
      end
      "backpressure": begin
        // long stalls fill the FIFO to its credit limit
        ready_phase++;
        if (ready_phase >= 120) begin
          ready_phase = 0;
        end
        row_ready = (ready_phase >= 60) && (pick(100) < ready_percent);
      end
      default: begin
        row_ready = pick(100) < ready_percent;
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Reset in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic model_reset();
    slot_q.delete();
    exp_q.delete();
    xo_q.delete();
    free_q.delete();
    reach_q.delete();
    map_busy = '0;
    credits = OUT_CREDITS;
    credit_back = 1'b0;
    rows_in_out = 0;
    last_issue = -100;
    first_q.delete();
    second_q.delete();
    part_exp = '0;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    logic allow_fill;
    int   idle_cycles;

    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    target_cmds = 400;
    fill_percent = 30;
    ready_percent = 70;
    two_slot_percent = 25;
    ack_percent = 8;
    issue_percent = 85;
    max_rows = 8;
    case (test)
      "stream": begin
        target_cmds = 40;
        fill_percent = 0;
        two_slot_percent = 0;
        ack_percent = 0;
        issue_percent = 100;
        max_rows = 23;
      end
      "backpressure": begin
        ready_percent = 90;
        ack_percent = 20;
        issue_percent = 100;
      end
      "reset": begin
        target_cmds = 300;
      end
      default: begin
      end
    endcase

    errors = 0;
    cycle = 0;
    cmd_count = 0;
    ack_count = 0;
    row_count = 0;
    two_slot_rows = 0;
    transfers = 0;
    max_rows_in_out = 0;
    max_latency = 0;
    min_latency = 1000;
    resets = 0;
    in_reset = 1'b1;
    reset_hold = 0;
    ready_phase = 0;
    stream_first = -1;
    stream_last = -1;
    fill_state = FILL_IDLE;
    fill_bank = 0;
    claim_checked = 1'b0;
    exp_claim = '0;
    model_reset();

    // reset for four edges
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    in_reset = 1'b0;

    // load every pool line of every bank through the fill path
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < POOL; k++) begin
        bank_wr_req = '0;
        bank_wr_req[b] = 1'b1;
        bank_wr_addr = pool_addr(k);
        bank_wr_data = random_line();
        do begin
          @(negedge core_clk);
        end while (!bank_claim[b]);
        shadow[b][bank_wr_addr] = bank_wr_data;
        bank_wr_req = '0;
        @(negedge core_clk);
      end
    end

    // traffic
    last_transfer = 0;
    idle_cycles = 0;
    forever begin
      @(negedge core_clk);
      cycle++;
      map_we = 1'b0;
      drive_ready();

      // reset: at most three, at random, in the reset run
      if (test == "reset" && !in_reset && resets < 3 && pick(400) == 0) begin
        check_outputs();
        core_rst_n = 1'b0;
        in_reset = 1'b1;
        reset_hold = 2 + pick(4);
        resets++;
        model_reset();
        claim_checked = 1'b0;
        bank_rd_en = '0;
        iss = '0;
        bank_next_use = '0;
        fill_step(1'b0);
        continue;
      end

      if (in_reset) begin
        // row_valid is low after every edge that samples the reset low, and
        // after the first that samples it high
        if (row_valid) begin
          fail("row_valid high during reset");
        end
        if (reset_hold > 0) begin
          fill_step(1'b0);
          reset_hold--;
          if (reset_hold == 0) begin
            core_rst_n = 1'b1;
          end
          continue;
        end

        // first cycle after the reset: traffic resumes at once
        in_reset = 1'b0;
        model_reset();
        last_transfer = cycle;
      end

      check_outputs();

      // fills, new commands, issue
      allow_fill = pick(100) < fill_percent;
      fill_step(allow_fill);
      if (cmd_count < target_cmds && slot_q.size() < 32) begin
        new_command();
      end
      issue_step();
      if (credit_back) begin
        credits++;
      end
      if (credits > OUT_CREDITS) begin
        fail($sformatf("credits %0d above %0d", credits, OUT_CREDITS));
      end

      // claim expected after the coming edge
      exp_claim = bank_wr_req & ~bank_next_use & ~bank_claim;
      claim_checked = 1'b1;

      // end of run: every row out, every credit back, every stage idle
      if (cmd_count >= target_cmds && slot_q.size() == 0 && exp_q.size() == 0) begin
        idle_cycles++;
        if (idle_cycles > 8) begin
          break;
        end
      end
      if (exp_q.size() > 0 && cycle - last_transfer > WATCHDOG) begin
        fail("watchdog: no row for too long");
        break;
      end
    end

    if (credits != OUT_CREDITS) begin
      fail($sformatf("credits %0d after the run, expected %0d", credits, OUT_CREDITS));
    end
    if (!xbar_idle || !out_idle) begin
      fail("stages not idle after the run");
    end
    if (test == "stream") begin
      // one row a cycle with row_ready high, and issue-to-transfer of five edges
      if (stream_last - stream_first + 1 != transfers) begin
        fail($sformatf("stream: %0d rows took %0d cycles", transfers, stream_last - stream_first + 1));
      end
      if (max_latency != 5) begin
        fail($sformatf("stream: issue to transfer %0d cycles, expected 5", max_latency));
      end
    end
    if (test == "backpressure" && max_rows_in_out < OUT_CREDITS) begin
      fail($sformatf("backpressure: at most %0d rows held, expected %0d", max_rows_in_out, OUT_CREDITS));
    end

    $display("test %s seed %0d: commands %0d, acknowledgements %0d, rows %0d, two-slot rows %0d, transfers %0d",
             test, seed, cmd_count, ack_count, row_count, two_slot_rows, transfers);
    $display("cycles %0d, rows held at most %0d, issue to transfer %0d to %0d cycles, resets %0d",
             cycle, max_rows_in_out, min_latency, max_latency, resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // time limit
  initial begin
    #2ms;
    $display("BENCH FAIL: time limit");
    $finish;
  end

endmodule
