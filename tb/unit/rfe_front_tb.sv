// -----------------------------------------------------------------------------
// rfe_front_tb.sv : unit testbench of the front end and splitter
// -----------------------------------------------------------------------------

module rfe_front_tb;

  import rfe_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and the units
  // ---------------------------------------------------------------------------

  logic            clk = 1'b0;
  logic            core_rst_n = 1'b0;
  logic            rst;
  logic            scan_en = 1'b0;

  logic            cmd_valid = 1'b0;
  logic            cmd_ready;
  logic [CMD_W-1:0] cmd_data = '0;
  logic            engine_idle;
  logic            inval;
  logic            fp_valid;
  logic            fp_ready;
  fp_t             fp;
  logic            lk_valid;
  logic            lk_ready = 1'b0;
  lookup_t         lk;
  logic            map_we;
  logic [1:0]      map_widx;
  lane_map_t       map_wdata;
  logic            map_free = 1'b0;
  logic            split_idle;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    rst <= ~core_rst_n;
  end

  rfe_cmd u_cmd (
    .clk         (clk),
    .rst         (rst),
    .rst_port_n  (core_rst_n),
    .scan_en     (scan_en),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .engine_idle (engine_idle),
    .inval       (inval),
    .fp_valid    (fp_valid),
    .fp_ready    (fp_ready),
    .fp          (fp)
  );

  rfe_split u_split (
    .clk         (clk),
    .rst         (rst),
    .fp_valid    (fp_valid),
    .fp_ready    (fp_ready),
    .fp          (fp),
    .lk_valid    (lk_valid),
    .lk_ready    (lk_ready),
    .lk          (lk),
    .map_we      (map_we),
    .map_widx    (map_widx),
    .map_wdata   (map_wdata),
    .map_free    (map_free),
    .idle        (split_idle)
  );

  // ---------------------------------------------------------------------------
  // Model of the engine's configuration, from the interface specification
  // ---------------------------------------------------------------------------

  // 16-sample block plus the 8-tap margins
  localparam int MAX_COLUMNS = 23;

  int model_width8  [REF_SLOTS];
  int model_height8 [REF_SLOTS];
  int model_wrap8   [REF_SLOTS];
  int model_left8   [SUBPICS];
  int model_top8    [SUBPICS];
  int model_swidth8 [SUBPICS];
  int model_sheight8[SUBPICS];
  int model_count;

  task automatic model_reset();
    for (int s = 0; s < REF_SLOTS; s++) begin
      model_width8[s]  = 0;
      model_height8[s] = 0;
      model_wrap8[s]   = 0;
    end
    for (int e = 0; e < SUBPICS; e++) begin
      model_left8[e]    = 0;
      model_top8[e]     = 0;
      model_swidth8[e]  = 0;
      model_sheight8[e] = 0;
    end
    model_count = 0;
  endtask

  // Expected lookup, with the command number and row for messages
  typedef struct packed {
    logic [31:0]  command;
    logic [7:0]   row;
    logic         first_of_command;
    logic         last_of_command;
    logic         ack;
    logic         descriptor;
    logic [2:0]   row_tiles;
    logic [15:0]  sb;
    logic         half;
    logic         last_half;
    logic [2:0]   slot;
    logic         comp;
    logic [10:0]  tile_y;
    logic [1:0]   line;
    logic [3:0]   col_valid;
    logic [3:0][8:0] tile_x;
  } expect_t;

  // Expected lane map, with the mask of the crossbar ports in use
  typedef struct packed {
    logic [31:0]  command;
    logic [1:0][RFE_READS-1:0] port_used;
    lane_map_t    map;
  } expect_map_t;

  int          cycle = 0;
  int          accept_cycle[int];
  expect_t     expect_q[$];
  expect_map_t expect_map_q[$];
  int          commands_accepted;
  int          errors;

  function automatic int clamp_int(input int value, input int lo, input int hi);
    int t;
    t = (value > hi) ? hi : value;
    return (t < lo) ? lo : t;
  endfunction

  // One word accepted on the command link: packets update the model,
  // commands add their expected lookups and lane map.
  task automatic model_accept(input logic [CMD_W-1:0] word);
    int op;
    int id;
    op = int'(word[127:124]);
    id = int'(word[111:104]);
    commands_accepted++;
    accept_cycle[commands_accepted] = cycle;
    if (op != 0) begin
      expect_t ack;
      if (op == 1) begin
        int s;
        s = int'(word[2:0]);
        model_width8[s]  = int'(word[12:3]);
        model_height8[s] = int'(word[22:13]);
        model_wrap8[s]   = int'(word[32:23]);
      end
      if (op == 2) begin
        int e;
        e = int'(word[3:0]);
        model_count       = (int'(word[8:4]) > 16) ? 16 : int'(word[8:4]);
        model_left8[e]    = int'(word[18:9]);
        model_top8[e]     = int'(word[28:19]);
        model_swidth8[e]  = int'(word[38:29]);
        model_sheight8[e] = int'(word[48:39]);
      end
      ack = '0;
      ack.command          = 32'(commands_accepted);
      ack.first_of_command = 1'b1;
      ack.last_of_command  = 1'b1;
      ack.ack              = 1'b1;
      ack.descriptor       = (op == 1);
      ack.sb               = {8'(id), 4'd0, 3'(op), 1'b1};
      ack.last_half        = 1'b1;
      expect_q.push_back(ack);
    end else begin
      model_command(word);
    end
  endtask

  task automatic model_command(input logic [CMD_W-1:0] word);
    int blk_x, blk_y, w_m1, h_m1, mv_x, mv_y, slot, comp, id;
    int w, h, ncols, nrows, x0, y0, scale, pic_w, pic_h, offset;
    int left, right, top, bottom, wrap, found;
    int column[MAX_COLUMNS];
    int tiles[8];
    int tile_slot[8];
    int tile_port[8];
    int ntiles;
    int used[2][BANK_COLS];
    int count0;
    int count1;
    expect_map_t em;

    blk_x = int'(word[12:0]);
    blk_y = int'(word[25:13]);
    w_m1  = int'(word[29:26]);
    h_m1  = int'(word[33:30]);
    mv_x  = int'($signed(word[47:34]));
    mv_y  = int'($signed(word[61:48]));
    slot  = int'(word[64:62]);
    comp  = int'(word[65]);
    id    = int'(word[111:104]);

    // sizes
    if (comp == 1) begin
      w     = (w_m1 % 8) + 1;
      h     = (h_m1 % 8) + 1;
      ncols = w + 3;
      nrows = h + 3;
      x0    = blk_x + mv_x - 1;
      y0    = blk_y + mv_y - 1;
      scale = 4;
    end else begin
      w     = w_m1 + 1;
      h     = h_m1 + 1;
      ncols = w + 7;
      nrows = h + 7;
      x0    = blk_x + mv_x - 3;
      y0    = blk_y + mv_y - 3;
      scale = 8;
    end
    pic_w  = scale * model_width8[slot];
    pic_h  = scale * model_height8[slot];
    offset = scale * model_wrap8[slot];

    // bounds
    found = 0;
    left = 0;
    right = pic_w - 1;
    top = 0;
    bottom = pic_h - 1;
    for (int e = 0; e < model_count; e++) begin
      int px, py;
      px = (comp == 1) ? 2 * blk_x : blk_x;
      py = (comp == 1) ? 2 * blk_y : blk_y;
      if (found == 0 &&
          px >= 8 * model_left8[e] && px < 8 * (model_left8[e] + model_swidth8[e]) &&
          py >= 8 * model_top8[e] && py < 8 * (model_top8[e] + model_sheight8[e])) begin
        found  = 1;
        left   = scale * model_left8[e];
        right  = scale * (model_left8[e] + model_swidth8[e]) - 1;
        top    = scale * model_top8[e];
        bottom = scale * (model_top8[e] + model_sheight8[e]) - 1;
      end
    end
    wrap = (found == 0 && model_wrap8[slot] >= 4 && model_wrap8[slot] <= model_width8[slot]) ? 1 : 0;

    // columns, then tiles in order of first use
    ntiles = 0;
    for (int j = 0; j < ncols; j++) begin
      int x, t, known;
      x = x0 + j;
      if (wrap == 1) begin
        if (x < 0) begin
          x = x + offset;
        end else if (x > pic_w - 1) begin
          x = x - offset;
        end
      end
      column[j] = (x > right) ? right : x;
      column[j] = (column[j] < left) ? left : column[j];
      t = ((comp == 1) ? (column[j] >> 3) : (column[j] >> 4)) % 512;
      known = 0;
      for (int k = 0; k < ntiles; k++) begin
        if (tiles[k] == t) begin
          known = 1;
        end
      end
      if (known == 0) begin
        tiles[ntiles] = t;
        ntiles++;
      end
    end

    // issue slots: a repeated bank column, or a fourth tile at three reads
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < BANK_COLS; c++) begin
        used[s][c] = 0;
      end
    end
    count0 = 0;
    count1 = 0;
    for (int k = 0; k < ntiles; k++) begin
      int c;
      c = tiles[k] % 4;
      if (used[0][c] == 1 || (RFE_READS == 3 && count0 == 3)) begin
        if (used[1][c] == 1) begin
          $error("model: command %0d needs three slots for bank column %0d", commands_accepted, c);
          errors++;
        end
        tile_slot[k] = 1;
        used[1][c]   = 1;
        count1++;
      end else begin
        tile_slot[k] = 0;
        used[0][c]   = 1;
        count0++;
      end
    end
    for (int k = 0; k < ntiles; k++) begin
      int c, rank;
      c = tiles[k] % 4;
      rank = 0;
      for (int other = 0; other < c; other++) begin
        rank += used[tile_slot[k]][other];
      end
      tile_port[k] = (RFE_READS == 4) ? c : rank;
    end

    // lookups of every row
    for (int r = 0; r < nrows; r++) begin
      int y;
      y = clamp_int(y0 + r, top, bottom);
      for (int half = 0; half < ((count1 > 0) ? 2 : 1); half++) begin
        expect_t e;
        e = '0;
        e.command          = 32'(commands_accepted);
        e.row              = 8'(r);
        e.first_of_command = (r == 0 && half == 0);
        e.last_of_command  = (r == nrows - 1) && (half == ((count1 > 0) ? 1 : 0));
        e.sb               = {8'(id), 5'(r), (r == nrows - 1), (r == 0), 1'b0};
        e.half             = 1'(half);
        e.row_tiles        = 3'(ntiles);
        e.last_half        = (half == 1) || (count1 == 0);
        e.slot             = 3'(slot);
        e.comp             = 1'(comp);
        e.tile_y           = 11'(y >> 2);
        e.line             = 2'(y & 3);
        for (int k = 0; k < ntiles; k++) begin
          if (tile_slot[k] == half) begin
            e.col_valid[tiles[k] % 4] = 1'b1;
            e.tile_x[tiles[k] % 4]    = 9'(tiles[k]);
          end
        end
        expect_q.push_back(e);
      end
    end

    // lane map
    em = '0;
    em.command = 32'(commands_accepted);
    for (int s = 0; s < 2; s++) begin
      int p;
      p = 0;
      for (int c = 0; c < BANK_COLS; c++) begin
        if (RFE_READS == 4) begin
          em.map.port_col[s][c % RFE_READS] = 2'(c % RFE_READS);
          em.port_used[s][c % RFE_READS]    = 1'b1;
        end else if (used[s][c] == 1) begin
          em.map.port_col[s][p] = 2'(c);
          em.port_used[s][p]    = 1'b1;
          p++;
        end
      end
    end
    for (int i = 0; i < LANES; i++) begin
      int j, sample, t, k;
      j = (comp == 1) ? i / 2 : i;
      if (j >= ncols) begin
        em.map.lane[i].zero = 1'b1;
      end else begin
        sample = (comp == 1) ? 2 * column[j] + (i % 2) : column[j];
        t = (sample >> 4) % 512;
        for (k = 0; k < ntiles; k++) begin
          if (tiles[k] == t) begin
            em.map.lane[i].slot = 1'(tile_slot[k]);
            em.map.lane[i].port = 2'(tile_port[k]);
          end
        end
        em.map.lane[i].offset = 4'(sample % 16);
      end
    end
    expect_map_q.push_back(em);
  endtask


  // ---------------------------------------------------------------------------
  // Command driver
  // ---------------------------------------------------------------------------

  logic [CMD_W-1:0] stimulus_q[$];
  int               gap_percent = 0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        model_accept(cmd_data);
        cmd_valid <= 1'b0;
      end
      if ((!cmd_valid || cmd_ready) && stimulus_q.size() > 0 && ($urandom % 100) >= gap_percent) begin
        cmd_data  <= stimulus_q.pop_front();
        cmd_valid <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tag lookup stand-in: random stalls, outstanding lookups, engine idle
  // ---------------------------------------------------------------------------

  int ready_percent = 100;
  int outstanding   = 0;

  always @(posedge clk) begin
    lk_ready <= ($urandom % 100) < ready_percent;
    if (!core_rst_n) begin
      outstanding <= 0;
    end else begin
      outstanding <= outstanding + ((lk_valid && lk_ready) ? 1 : 0)
                     - ((outstanding > 0 && ($urandom % 2) == 0) ? 1 : 0);
    end
  end

  assign engine_idle = split_idle && (outstanding == 0);

  // ---------------------------------------------------------------------------
  // Lookup checker
  // ---------------------------------------------------------------------------

  int first_lookup_cycle[int];
  int last_lookup_cycle[int];
  int map_write_cycle[int];
  int command_map_idx[int];
  int inval_pending = 0;
  int map_deadline[int];
  int lookups_checked = 0;
  int second_halves = 0;
  int wide_rows = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check_lookup();
    expect_t e;
    if (expect_q.size() == 0) begin
      $error("lookup: unexpected lookup sb %h", lk.sb);
      errors++;
      return;
    end
    e = expect_q.pop_front();
    lookups_checked++;
    if (e.half) begin
      second_halves++;
    end
    if (e.last_half && e.row_tiles == 3'd4) begin
      wide_rows++;
    end
    if (lk.ack !== e.ack || lk.sb !== e.sb || lk.half !== e.half || lk.last_half !== e.last_half) begin
      $error("lookup: command %0d row %0d half %0d: ack %b sb %h half %b last_half %b, expected %b %h %b %b",
             e.command, e.row, e.half, lk.ack, lk.sb, lk.half, lk.last_half,
             e.ack, e.sb, e.half, e.last_half);
      errors++;
    end
    if (!e.ack) begin
      if (lk.slot !== e.slot || lk.comp !== e.comp || lk.tile_y !== e.tile_y || lk.line !== e.line) begin
        $error("lookup: command %0d row %0d half %0d: slot %0d comp %0d tile_y %0d line %0d, expected %0d %0d %0d %0d",
               e.command, e.row, e.half, lk.slot, lk.comp, lk.tile_y, lk.line,
               e.slot, e.comp, e.tile_y, e.line);
        errors++;
      end
      for (int c = 0; c < BANK_COLS; c++) begin
        if (lk.col_valid[c] !== e.col_valid[c] || (e.col_valid[c] && lk.tile_x[c] !== e.tile_x[c])) begin
          $error("lookup: command %0d row %0d half %0d bank column %0d: valid %b tile_x %0d, expected %b %0d",
                 e.command, e.row, e.half, c, lk.col_valid[c], lk.tile_x[c], e.col_valid[c], e.tile_x[c]);
          errors++;
        end
      end
      if (e.first_of_command) begin
        first_lookup_cycle[e.command] = cycle;
        if (!map_write_cycle.exists(int'(e.command))) begin
          map_deadline[int'(e.command)] = cycle + 3;
        end
        command_map_idx[e.command]    = int'(lk.map_idx);
      end else if (int'(lk.map_idx) != command_map_idx[e.command]) begin
        $error("lookup: command %0d row %0d: map_idx %0d, first row had %0d",
               e.command, e.row, lk.map_idx, command_map_idx[e.command]);
        errors++;
      end
      if (e.last_of_command) begin
        last_lookup_cycle[e.command] = cycle;
      end
    end else begin
      if (lk.col_valid !== '0) begin
        $error("lookup: command %0d (acknowledgement): col_valid %b", e.command, lk.col_valid);
        errors++;
      end
      if (e.descriptor) begin
        if (inval_pending != 1) begin
          $error("lookup: command %0d (descriptor acknowledgement): %0d invalidation pulses before it",
                 e.command, inval_pending);
          errors++;
        end
        inval_pending = 0;
      end
    end
  endtask

  always @(posedge clk) begin
    if (core_rst_n && !rst) begin
      if (lk_valid && lk_ready) begin
        check_lookup();
      end
      if (inval) begin
        inval_pending++;
        if (outstanding != 0 || expect_q.size() == 0 || !expect_q[0].descriptor) begin
          $error("inval: pulse while earlier lookups are outstanding (%0d) or not before a descriptor acknowledgement",
                 outstanding);
          errors++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane map checker and crossbar stand-in
  // ---------------------------------------------------------------------------

  int  map_in_use[MAP_ENTRIES];
  int  map_next_idx = 0;
  int  map_command[MAP_ENTRIES];
  int  free_q[$];
  int  map_written = 0;

  task automatic check_map();
    expect_map_t em;
    if (expect_map_q.size() == 0) begin
      $error("map: unexpected write to entry %0d", map_widx);
      errors++;
      return;
    end
    em = expect_map_q.pop_front();
    map_written++;
    map_write_cycle[int'(em.command)] = cycle;
    if (map_deadline.exists(int'(em.command))) begin
      if (cycle > map_deadline[int'(em.command)]) begin
        $error("map: command %0d row 0: lane map written %0d edges after its first lookup",
               em.command, cycle - map_deadline[int'(em.command)] + 3);
        errors++;
      end
      map_deadline.delete(int'(em.command));
    end
    if (int'(map_widx) != map_next_idx) begin
      $error("map: command %0d: entry %0d written, expected %0d", em.command, map_widx, map_next_idx);
      errors++;
    end
    if (map_in_use[map_widx] != 0) begin
      $error("map: command %0d: entry %0d written while in use by command %0d",
             em.command, map_widx, map_command[map_widx]);
      errors++;
    end
    map_in_use[map_widx]  = 1;
    map_command[map_widx] = int'(em.command);
    map_next_idx          = (map_next_idx + 1) % MAP_ENTRIES;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < RFE_READS; p++) begin
        if (em.port_used[s][p] && map_wdata.port_col[s][p] !== em.map.port_col[s][p]) begin
          $error("map: command %0d slot %0d port %0d: bank column %0d, expected %0d",
                 em.command, s, p, map_wdata.port_col[s][p], em.map.port_col[s][p]);
          errors++;
        end
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (map_wdata.lane[i] !== em.map.lane[i]) begin
        $error("map: command %0d row all lane %0d: zero %b slot %0d port %0d offset %0d, expected %b %0d %0d %0d",
               em.command, i, map_wdata.lane[i].zero, map_wdata.lane[i].slot,
               map_wdata.lane[i].port, map_wdata.lane[i].offset,
               em.map.lane[i].zero, em.map.lane[i].slot, em.map.lane[i].port, em.map.lane[i].offset);
        errors++;
      end
    end
  endtask

  // The crossbar reads an entry at E8: the write must come no later than three
  // edges after the first lookup leaves E3. An entry is freed some cycles after
  // the command's last lookup, oldest first.
  int free_delay = 6;

  always @(posedge clk) begin
    map_free <= 1'b0;
    if (!core_rst_n || rst) begin
      free_q.delete();
      map_deadline.delete();
    end else begin
      if (map_we) begin
        check_map();
      end
      foreach (map_deadline[command]) begin
        if (cycle > map_deadline[command]) begin
          $error("map: command %0d row 0: lane map not written three edges after its first lookup", command);
          errors++;
          map_deadline.delete(command);
        end
      end
      for (int entry = 0; entry < MAP_ENTRIES; entry++) begin
        if (map_in_use[entry] == 1 && last_lookup_cycle.exists(map_command[entry]) &&
            cycle >= last_lookup_cycle[map_command[entry]] + free_delay) begin
          free_q.push_back(entry);
          map_in_use[entry] = 2;
        end
      end
      if (free_q.size() > 0 && !map_free) begin
        int entry;
        entry = free_q.pop_front();
        map_in_use[entry] = 0;
        map_free <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready in reset
  // ---------------------------------------------------------------------------

  logic sampled_low_1 = 1'b1;
  logic sampled_low_2 = 1'b1;

  always @(posedge clk) begin
    sampled_low_1 <= !core_rst_n;
    sampled_low_2 <= sampled_low_1;
    if ((sampled_low_1 || sampled_low_2) && cmd_ready === 1'b1) begin
      $error("reset: cmd_ready high after an edge that sampled core_rst_n low or the first high");
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  function automatic logic [CMD_W-1:0] mc(input int blk_x, input int blk_y, input int w, input int h,
                                         input int mv_x, input int mv_y, input int slot,
                                         input int comp, input int id);
    logic [CMD_W-1:0] word;
    word = '0;
    word[12:0]    = 13'(blk_x);
    word[25:13]   = 13'(blk_y);
    word[29:26]   = 4'(w - 1);
    word[33:30]   = 4'(h - 1);
    word[47:34]   = 14'(mv_x);
    word[61:48]   = 14'(mv_y);
    word[64:62]   = 3'(slot);
    word[65]      = 1'(comp);
    word[111:104] = 8'(id);
    return word;
  endfunction

  function automatic logic [CMD_W-1:0] desc(input int slot, input int width8, input int height8,
                                           input int wrap8, input int id);
    logic [CMD_W-1:0] word;
    word = '0;
    word[127:124] = 4'd1;
    word[2:0]     = 3'(slot);
    word[12:3]    = 10'(width8);
    word[22:13]   = 10'(height8);
    word[32:23]   = 10'(wrap8);
    word[33]      = 1'b1;
    word[111:104] = 8'(id);
    return word;
  endfunction

  function automatic logic [CMD_W-1:0] subpic(input int index, input int count, input int left8,
                                             input int top8, input int width8, input int height8,
                                             input int id);
    logic [CMD_W-1:0] word;
    word = '0;
    word[127:124] = 4'd2;
    word[3:0]     = 4'(index);
    word[8:4]     = 5'(count);
    word[18:9]    = 10'(left8);
    word[28:19]   = 10'(top8);
    word[38:29]   = 10'(width8);
    word[48:39]   = 10'(height8);
    word[111:104] = 8'(id);
    return word;
  endfunction

  function automatic logic [CMD_W-1:0] other_packet(input int op, input int id);
    logic [CMD_W-1:0] word;
    word = '0;
    word[127:124] = 4'(op);
    word[111:104] = 8'(id);
    return word;
  endfunction

  int next_id = 0;

  function automatic int new_id();
    next_id = (next_id + 1) % 256;
    return next_id;
  endfunction

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      if (stimulus_q.size() == 0 && !cmd_valid && expect_q.size() == 0 && expect_map_q.size() == 0 &&
          split_idle && outstanding == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic reset_engine(input int cycles);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    stimulus_q.delete();
    expect_q.delete();
    expect_map_q.delete();
    model_reset();
    for (int e = 0; e < MAP_ENTRIES; e++) begin
      map_in_use[e] = 0;
    end
    map_next_idx = 0;
    inval_pending = 0;
    core_rst_n <= 1'b1;
    @(posedge clk);
  endtask

  // random command within reach of the picture, sometimes far out
  function automatic logic [CMD_W-1:0] random_mc(input int slot);
    int comp, w, h, blk_x, blk_y, mv_x, mv_y, range_x, range_y;
    comp = $urandom % 2;
    w = 1 + ($urandom % 16);
    h = 1 + ($urandom % 16);
    range_x = (model_width8[slot] > 0) ? model_width8[slot] * 8 : 64;
    range_y = (model_height8[slot] > 0) ? model_height8[slot] * 8 : 64;
    blk_x = $urandom % ((comp == 1) ? range_x / 2 : range_x);
    blk_y = $urandom % ((comp == 1) ? range_y / 2 : range_y);
    case ($urandom % 4)
      0: begin
        mv_x = int'($urandom % 16383) - 8191;
        mv_y = int'($urandom % 16383) - 8191;
      end
      1: begin
        mv_x = int'($urandom % 81) - 40;
        mv_y = int'($urandom % 81) - 40;
      end
      default: begin
        mv_x = int'($urandom % 17) - 8;
        mv_y = int'($urandom % 17) - 8;
      end
    endcase
    if (blk_x > 8191) blk_x = 8191;
    if (blk_y > 8191) blk_y = 8191;
    return mc(blk_x, blk_y, w, h, mv_x, mv_y, slot, comp, new_id());
  endfunction

  function automatic logic [CMD_W-1:0] random_desc(input int slot);
    int width8, height8, wrap8;
    width8  = 4 + ($urandom % 600);
    height8 = 1 + ($urandom % 400);
    case ($urandom % 4)
      0: wrap8 = width8;
      1: wrap8 = width8 - ($urandom % 16);
      2: wrap8 = $urandom % 8;
      default: wrap8 = $urandom % 1024;
    endcase
    if (wrap8 < 0) wrap8 = 0;
    return desc(slot, width8, height8, wrap8, new_id());
  endfunction

  // wrap case: luma 16x16 at each x of a range on a padded or plain picture
  task automatic wrap_sweep(input int width, input int offset, input int x_from, input int x_to,
                            input int comp);
    stimulus_q.push_back(desc(2, width / 8, 64, offset / 8, new_id()));
    for (int x = x_from; x <= x_to; x++) begin
      if (comp == 1) begin
        stimulus_q.push_back(mc(0, 20, 8, 8, x, 0, 2, 1, new_id()));
      end else begin
        stimulus_q.push_back(mc(0, 40, 16, 16, x, (x % 3) * 4, 2, 0, new_id()));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    int latency;
    int start_cycle;
    int first_command;

    errors = 0;
    commands_accepted = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    model_reset();
    for (int e = 0; e < MAP_ENTRIES; e++) begin
      map_in_use[e] = 0;
    end

    repeat (4) @(posedge clk);
    core_rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // reset descriptor: every column and row is 0
    $display("run: reset descriptor");
    stimulus_q.push_back(mc(100, 200, 16, 16, -5, 7, 3, 0, new_id()));
    stimulus_q.push_back(mc(10, 20, 8, 4, 3, -9, 5, 1, new_id()));
    drain();

    // latency into an idle engine, ready high
    $display("run: latency");
    ready_percent = 100;
    stimulus_q.push_back(desc(0, 500, 300, 500, new_id()));
    drain();
    first_command = commands_accepted + 1;
    stimulus_q.push_back(mc(64, 64, 16, 16, 0, 0, 0, 0, new_id()));
    drain();
    latency = first_lookup_cycle[first_command] - accept_cycle[first_command];
    $display("latency: first lookup register at E%0d", latency - 1);
    if (latency - 1 > 3) begin
      $error("latency: command %0d row 0: first lookup register at E%0d, expected E3", first_command, latency - 1);
      errors++;
    end

    // throughput: 16x16 luma commands back to back, one slot per row
    $display("run: throughput");
    first_command = commands_accepted + 1;
    for (int k = 0; k < 8; k++) begin
      stimulus_q.push_back(mc(64 + 32 * k, 64, 16, 16, 0, 0, 0, 0, new_id()));
    end
    drain();
    for (int k = first_command + 1; k < first_command + 8; k++) begin
      if (first_lookup_cycle[k] != last_lookup_cycle[k - 1] + 1) begin
        $error("throughput: command %0d row 0: first lookup %0d cycles after the last of command %0d",
               k, first_lookup_cycle[k] - last_lookup_cycle[k - 1], k - 1);
        errors++;
      end
    end
    $display("throughput: %0d cycles per 16x16 luma command",
             (last_lookup_cycle[first_command + 7] - first_lookup_cycle[first_command] + 1) / 8);

    // wrap cases of the design review
    $display("run: wrap");
    ready_percent = 70;
    stimulus_q.push_back(desc(1, 500, 300, 500, new_id()));
    stimulus_q.push_back(mc(3984, 100, 16, 16, 0, 0, 1, 0, new_id()));
    stimulus_q.push_back(desc(1, 480, 270, 473, new_id()));
    stimulus_q.push_back(mc(0, 100, 16, 16, -8, 0, 1, 0, new_id()));
    stimulus_q.push_back(mc(0, 100, 8, 8, -8, 0, 1, 1, new_id()));
    wrap_sweep(1040, 1040, -22, 0, 0);
    wrap_sweep(1040, 1040, 1040 - 20, 1039, 0);
    wrap_sweep(1104, 1104, -22, 0, 0);
    wrap_sweep(1104, 1104, 1104 - 20, 1103, 0);
    wrap_sweep(1040, 1000, 1040 - 24, 1039, 0);
    wrap_sweep(1048, 1000, 1048 - 24, 1047, 0);
    wrap_sweep(1048, 1040, 1048 - 24, 1047, 0);
    wrap_sweep(1048, 1008, 1048 - 24, 1047, 0);
    wrap_sweep(1048, 1008, 1048 / 2 - 12, 1048 / 2 - 1, 1);
    wrap_sweep(1040, 1000, -12, 0, 1);
    wrap_sweep(1048, 1000, 1048 / 2 - 12, 1048 / 2 - 1, 1);
    wrap_sweep(1048, 1040, 1048 / 2 - 12, 1048 / 2 - 1, 1);
    wrap_sweep(32, 32, -22, 31, 0);
    wrap_sweep(40, 32, -22, 39, 0);
    wrap_sweep(32, 32, -10, 15, 1);
    wrap_sweep(40, 32, -10, 19, 1);
    stimulus_q.push_back(desc(2, 40, 64, 3, new_id()));
    stimulus_q.push_back(mc(0, 40, 16, 16, -10, 0, 2, 0, new_id()));
    stimulus_q.push_back(mc(300, 40, 16, 16, 20, 0, 2, 0, new_id()));
    drain();

    // lane map table full: entries freed late
    $display("run: map table full");
    free_delay = 80;
    for (int k = 0; k < 12; k++) begin
      stimulus_q.push_back(mc(16 * k, 16, 8, 8, 0, 0, 2, k % 2, new_id()));
    end
    drain();
    free_delay = 6;

    // subpictures
    $display("run: subpictures");
    stimulus_q.push_back(desc(4, 240, 136, 240, new_id()));
    stimulus_q.push_back(subpic(0, 3, 0, 0, 80, 68, new_id()));
    stimulus_q.push_back(subpic(1, 3, 80, 0, 80, 68, new_id()));
    stimulus_q.push_back(subpic(2, 3, 0, 68, 240, 68, new_id()));
    for (int k = 0; k < 60; k++) begin
      stimulus_q.push_back(random_mc(4));
    end
    stimulus_q.push_back(mc(640, 544, 16, 16, -4, -4, 4, 0, new_id()));
    stimulus_q.push_back(mc(639, 543, 16, 16, 4, 4, 4, 0, new_id()));
    stimulus_q.push_back(mc(320, 272, 8, 8, -3, -3, 4, 1, new_id()));
    stimulus_q.push_back(subpic(3, 31, 1000, 1000, 10, 10, new_id()));
    stimulus_q.push_back(mc(10, 10, 4, 4, 0, 0, 4, 0, new_id()));
    stimulus_q.push_back(subpic(0, 0, 0, 0, 0, 0, new_id()));
    stimulus_q.push_back(mc(10, 10, 4, 4, -20, 0, 4, 0, new_id()));
    drain();

    // clamped far-out motion vectors
    $display("run: far out");
    stimulus_q.push_back(mc(8191, 8191, 16, 16, 8191, 8191, 1, 0, new_id()));
    stimulus_q.push_back(mc(0, 0, 16, 16, -8192, -8192, 1, 0, new_id()));
    stimulus_q.push_back(mc(8191, 0, 8, 8, -8192, 8191, 1, 1, new_id()));
    stimulus_q.push_back(mc(100, 100, 16, 16, -3000, 0, 2, 0, new_id()));
    stimulus_q.push_back(mc(100, 100, 16, 16, 3000, 0, 2, 0, new_id()));
    drain();

    // random traffic with packets between commands
    $display("run: random");
    gap_percent = 30;
    free_delay = 9;
    for (int k = 0; k < 800; k++) begin
      int choice;
      choice = $urandom % 100;
      ready_percent = 40 + ($urandom % 61);
      if (choice < 6) begin
        stimulus_q.push_back(random_desc($urandom % 8));
      end else if (choice < 9) begin
        stimulus_q.push_back(subpic($urandom % 16, $urandom % 20, $urandom % 200, $urandom % 200,
                                    $urandom % 300, $urandom % 300, new_id()));
      end else if (choice < 10) begin
        stimulus_q.push_back(other_packet(3 + ($urandom % 13), new_id()));
      end else begin
        stimulus_q.push_back(random_mc($urandom % 8));
      end
      if ((k % 50) == 49) begin
        drain();
      end
    end
    drain();

    // reset in mid-traffic, then a command in the first cycle after
    $display("run: reset mid-stream");
    stimulus_q.push_back(desc(5, 300, 200, 300, new_id()));
    for (int k = 0; k < 20; k++) begin
      stimulus_q.push_back(random_mc(0));
    end
    repeat (40) @(posedge clk);
    reset_engine(4);
    stimulus_q.push_back(desc(0, 100, 100, 100, new_id()));
    stimulus_q.push_back(mc(790, 10, 16, 16, 0, 0, 0, 0, new_id()));
    stimulus_q.push_back(mc(200, 100, 16, 16, 0, 0, 5, 0, new_id()));
    drain();

    if (expect_map_q.size() != 0) begin
      $error("map: %0d lane maps never written", expect_map_q.size());
      errors++;
    end
    $display("rfe_front_tb: %0d words accepted, %0d lookups (%0d second halves, %0d rows of four tiles), %0d lane maps, %0d cycles, %0d errors",
             commands_accepted, lookups_checked, second_halves, wide_rows, map_written, cycle, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // time-out
  initial begin
    #20000000;
    $error("time-out: %0d lookups still expected", expect_q.size());
    $display("FAIL");
    $finish;
  end

endmodule
