// -----------------------------------------------------------------------------
// rfe_ref_pkg.sv : reference model of the engine at its ports
// -----------------------------------------------------------------------------

package rfe_ref_pkg;

  // ---------------------------------------------------------------------------
  // Formats
  // ---------------------------------------------------------------------------

  localparam int REF_LANES    = 32;
  localparam int REF_SAMPLE_W = 10;
  localparam int REF_ROW_W    = REF_LANES * REF_SAMPLE_W;
  localparam int REF_LINE_W   = 16 * REF_SAMPLE_W;
  localparam int REF_SLOTS    = 8;
  localparam int REF_SUBPICS  = 16;
  localparam int REF_MAX_ROWS = 23;
  localparam int REF_MAX_COLS = 23;

  typedef enum int {
    ENTRY_ROW,
    ENTRY_ACK
  } entry_kind_t;

  // One expected transfer on the row link
  typedef struct {
    entry_kind_t             kind;
    int                      cmd_index;   // order of acceptance on the command link
    bit [7:0]                id;
    int                      row;         // row index, -1 for an acknowledgement
    bit [15:0]               sb;
    bit [REF_ROW_W-1:0]      data;
    int                      slots;       // issue slots the row needs
    int                      tiles;       // tiles the row reads
  } ref_entry_t;

  // ---------------------------------------------------------------------------
  // Reference pictures
  // ---------------------------------------------------------------------------

  // Sample of the picture held in a slot. The picture number advances at each
  // descriptor packet for the slot, so a reused slot holds different samples.
  // The sample position is the interleaved index: chroma Cb at 2c, Cr at 2c + 1.
  function automatic bit [31:0] mix32(input bit [31:0] value);
    bit [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h85eb_ca6b;
    h = h ^ (h >> 13);
    h = h * 32'hc2b2_ae35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic bit [9:0] ref_sample(input int slot, input int picture,
                                          input int comp, input int s,
                                          input int y);
    bit [31:0] h;
    h = mix32(32'h9e37_79b9 ^ 32'(slot) ^ (32'(comp) << 3) ^ (32'(picture) << 4));
    h = mix32(h ^ 32'(s));
    h = mix32(h ^ 32'(y));
    return h[9:0];
  endfunction

  // One tile line as the fabric returns it: sample k at [10k+9:10k]
  function automatic bit [REF_LINE_W-1:0] ref_line(input int slot, input int picture,
                                                   input int comp, input int tile_x,
                                                   input int tile_y, input int line);
    bit [REF_LINE_W-1:0] data;
    for (int k = 0; k < 16; k++) begin
      data[k*REF_SAMPLE_W +: REF_SAMPLE_W] =
        ref_sample(slot, picture, comp, tile_x * 16 + k, tile_y * 4 + line);
    end
    return data;
  endfunction

  // Tile key as the miss link names a tile: {slot, comp, tile_x, tile_y}
  function automatic int tile_key(input int slot, input int comp,
                                  input int tile_x, input int tile_y);
    return (slot << 21) | (comp << 20) | (tile_x << 11) | tile_y;
  endfunction

  // ---------------------------------------------------------------------------
  // Command link words
  // ---------------------------------------------------------------------------

  function automatic bit [127:0] mc_word(input int blk_x, input int blk_y,
                                         input int w_m1, input int h_m1,
                                         input int mv_x, input int mv_y,
                                         input int slot, input int comp,
                                         input int id);
    bit [127:0] word;
    word           = '0;
    word[127:124]  = 4'h0;
    word[111:104]  = 8'(id);
    word[65]       = 1'(comp);
    word[64:62]    = 3'(slot);
    word[61:48]    = 14'(mv_y);
    word[47:34]    = 14'(mv_x);
    word[33:30]    = 4'(h_m1);
    word[29:26]    = 4'(w_m1);
    word[25:13]    = 13'(blk_y);
    word[12:0]     = 13'(blk_x);
    return word;
  endfunction

  function automatic bit [127:0] desc_word(input int slot, input int width8,
                                           input int height8, input int wrap8,
                                           input int enable, input int id);
    bit [127:0] word;
    word           = '0;
    word[127:124]  = 4'h1;
    word[111:104]  = 8'(id);
    word[33]       = 1'(enable);
    word[32:23]    = 10'(wrap8);
    word[22:13]    = 10'(height8);
    word[12:3]     = 10'(width8);
    word[2:0]      = 3'(slot);
    return word;
  endfunction

  function automatic bit [127:0] subpic_word(input int index, input int count,
                                             input int left8, input int top8,
                                             input int width8, input int height8,
                                             input int id);
    bit [127:0] word;
    word           = '0;
    word[127:124]  = 4'h2;
    word[111:104]  = 8'(id);
    word[48:39]    = 10'(height8);
    word[38:29]    = 10'(width8);
    word[28:19]    = 10'(top8);
    word[18:9]     = 10'(left8);
    word[8:4]      = 5'(count);
    word[3:0]      = 4'(index);
    return word;
  endfunction

  function automatic bit [127:0] other_word(input int opcode, input int id,
                                            input bit [63:0] payload);
    bit [127:0] word;
    word           = '0;
    word[127:124]  = 4'(opcode);
    word[111:104]  = 8'(id);
    word[63:0]     = payload;
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Accepted command
  // ---------------------------------------------------------------------------

  class ref_command;
    int          index;
    bit [7:0]    id;
    bit          is_mc;
    int          opcode;
    int          slot;
    int          comp;
    int          picture;
    int          ncols;
    int          nrows;
    int          x0;
    int          y0;
    int          left;
    int          right;
    int          top;
    int          bottom;
    bit          wrap;
    int          wrap_off;
    int          subpic;       // subpicture that bounds it, -1 for the picture
    int          columns[REF_MAX_COLS];
    int          rows[REF_MAX_ROWS];
    int          tiles[int];   // every tile it reads, by tile_key: first row and lane
    int          rows_left;

    function new();
      tiles.delete();
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Engine state seen at the ports
  // ---------------------------------------------------------------------------

  class ref_model;
    int          reads_per_cycle;

    // descriptors
    int          desc_width8[REF_SLOTS];
    int          desc_height8[REF_SLOTS];
    int          desc_wrap8[REF_SLOTS];
    bit          desc_enable[REF_SLOTS];   // kept only: no footprint reads it in this revision

    // subpicture layout
    int          sub_left8[REF_SUBPICS];
    int          sub_top8[REF_SUBPICS];
    int          sub_width8[REF_SUBPICS];
    int          sub_height8[REF_SUBPICS];
    bit          sub_written[REF_SUBPICS];   // entries hold no reset value
    int          layout_size;

    // picture held in each slot; kept across a reset, since memory keeps it
    int          picture[REF_SLOTS];

    // results of the last accept()
    ref_entry_t  entries[$];
    ref_command  command;

    // self-consistency faults of the model, reported by the bench
    string       faults[$];

    function new(input int reads);
      reads_per_cycle = reads;
      for (int s = 0; s < REF_SLOTS; s++) begin
        picture[s] = 0;
      end
      reset_state();
    endfunction

    // Reset: descriptors zero and disabled, layout empty
    function void reset_state();
      for (int s = 0; s < REF_SLOTS; s++) begin
        desc_width8[s]  = 0;
        desc_height8[s] = 0;
        desc_wrap8[s]   = 0;
        desc_enable[s]  = 0;
      end
      for (int i = 0; i < REF_SUBPICS; i++) begin
        sub_left8[i]   = 0;
        sub_top8[i]    = 0;
        sub_width8[i]  = 0;
        sub_height8[i] = 0;
        sub_written[i] = 0;
      end
      layout_size = 0;
    endfunction

    // One word accepted on the command link, in order of acceptance
    function void accept(input bit [127:0] word, input int index);
      int opcode;
      opcode = int'(word[127:124]);
      entries.delete();
      command = new();
      command.index   = index;
      command.id      = word[111:104];
      command.opcode  = opcode;
      command.is_mc   = (opcode == 0);
      if (command.is_mc) begin
        accept_mc(word);
      end else begin
        accept_packet(word);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Configuration packets
    // -------------------------------------------------------------------------

    function void accept_packet(input bit [127:0] word);
      ref_entry_t entry;
      int         slot;
      int         count;
      int         index;

      // load
      if (command.opcode == 1) begin
        slot                = int'(word[2:0]);
        desc_width8[slot]   = int'(word[12:3]);
        desc_height8[slot]  = int'(word[22:13]);
        desc_wrap8[slot]    = int'(word[32:23]);
        desc_enable[slot]   = word[33];
        picture[slot]       = picture[slot] + 1;
      end else if (command.opcode == 2) begin
        index               = int'(word[3:0]);
        count               = int'(word[8:4]);
        sub_left8[index]    = int'(word[18:9]);
        sub_top8[index]     = int'(word[28:19]);
        sub_width8[index]   = int'(word[38:29]);
        sub_height8[index]  = int'(word[48:39]);
        sub_written[index]  = 1;
        layout_size         = (count > REF_SUBPICS) ? REF_SUBPICS : count;
      end

      // acknowledgement
      entry.kind      = ENTRY_ACK;
      entry.cmd_index = command.index;
      entry.id        = command.id;
      entry.row       = -1;
      entry.sb        = {command.id, 4'b0000, 3'(command.opcode), 1'b1};
      entry.data      = '0;
      entry.slots     = 0;
      entry.tiles     = 0;
      entries.push_back(entry);
      command.rows_left = 1;
    endfunction

    // -------------------------------------------------------------------------
    // Motion-compensation command
    // -------------------------------------------------------------------------

    function void accept_mc(input bit [127:0] word);
      int blk_x;
      int blk_y;
      int width;
      int height;
      int mv_x;
      int mv_y;
      int pic_w;
      int pic_h;
      int pos_x;
      int pos_y;
      int x;
      int y;

      // fields
      blk_x          = int'(word[12:0]);
      blk_y          = int'(word[25:13]);
      mv_x           = int'($signed(word[47:34]));
      mv_y           = int'($signed(word[61:48]));
      command.slot   = int'(word[64:62]);
      command.comp   = int'(word[65]);
      command.picture = picture[command.slot];

      // sizes in the component's units
      if (command.comp == 0) begin
        width          = int'(word[29:26]) + 1;
        height         = int'(word[33:30]) + 1;
        command.ncols  = width + 7;
        command.nrows  = height + 7;
        command.x0     = blk_x + mv_x - 3;
        command.y0     = blk_y + mv_y - 3;
        pic_w          = 8 * desc_width8[command.slot];
        pic_h          = 8 * desc_height8[command.slot];
        command.wrap_off = 8 * desc_wrap8[command.slot];
        pos_x          = blk_x;
        pos_y          = blk_y;
      end else begin
        width          = int'(word[28:26]) + 1;
        height         = int'(word[32:30]) + 1;
        command.ncols  = width + 3;
        command.nrows  = height + 3;
        command.x0     = blk_x + mv_x - 1;
        command.y0     = blk_y + mv_y - 1;
        pic_w          = 4 * desc_width8[command.slot];
        pic_h          = 4 * desc_height8[command.slot];
        command.wrap_off = 4 * desc_wrap8[command.slot];
        pos_x          = 2 * blk_x;
        pos_y          = 2 * blk_y;
      end

      // bounds: first subpicture holding the block's luma position
      command.subpic = -1;
      for (int i = 0; i < layout_size; i++) begin
        if (command.subpic < 0 && !sub_written[i]) begin
          faults.push_back($sformatf("command %0d: the layout reaches entry %0d, which no packet wrote since reset",
                                     command.index, i));
        end
        if (command.subpic < 0
            && pos_x >= 8 * sub_left8[i]
            && pos_x <  8 * (sub_left8[i] + sub_width8[i])
            && pos_y >= 8 * sub_top8[i]
            && pos_y <  8 * (sub_top8[i] + sub_height8[i])) begin
          command.subpic = i;
        end
      end
      if (command.subpic >= 0) begin
        if (command.comp == 0) begin
          command.left   = 8 * sub_left8[command.subpic];
          command.right  = 8 * (sub_left8[command.subpic] + sub_width8[command.subpic]) - 1;
          command.top    = 8 * sub_top8[command.subpic];
          command.bottom = 8 * (sub_top8[command.subpic] + sub_height8[command.subpic]) - 1;
        end else begin
          command.left   = 4 * sub_left8[command.subpic];
          command.right  = 4 * (sub_left8[command.subpic] + sub_width8[command.subpic]) - 1;
          command.top    = 4 * sub_top8[command.subpic];
          command.bottom = 4 * (sub_top8[command.subpic] + sub_height8[command.subpic]) - 1;
        end
        command.wrap = 0;
      end else begin
        command.left   = 0;
        command.right  = pic_w - 1;
        command.top    = 0;
        command.bottom = pic_h - 1;
        command.wrap   = (desc_wrap8[command.slot] >= 4)
                      && (desc_wrap8[command.slot] <= desc_width8[command.slot]);
      end

      // columns: wrap once, then clamp
      for (int j = 0; j < command.ncols; j++) begin
        x = command.x0 + j;
        if (command.wrap) begin
          if (x < 0) begin
            x = x + command.wrap_off;
          end else if (x > pic_w - 1) begin
            x = x - command.wrap_off;
          end
        end
        command.columns[j] = clamp(x, command.left, command.right);
      end

      // rows: clamp only
      for (int r = 0; r < command.nrows; r++) begin
        y = command.y0 + r;
        command.rows[r] = clamp(y, command.top, command.bottom);
      end

      // expected rows
      for (int r = 0; r < command.nrows; r++) begin
        entries.push_back(make_row(r));
      end
      command.rows_left = command.nrows;
    endfunction

    function int clamp(input int value, input int low, input int high);
      int result;
      result = (value < high) ? value : high;
      result = (result > low) ? result : low;
      return result;
    endfunction

    // Sample index in the interleaved line of lane 'lane', -1 for a zero lane
    function int lane_sample(input int lane);
      if (command.comp == 0) begin
        return (lane < command.ncols) ? command.columns[lane] : -1;
      end
      return (lane / 2 < command.ncols) ? 2 * command.columns[lane / 2] + (lane % 2) : -1;
    endfunction

    function ref_entry_t make_row(input int r);
      ref_entry_t entry;
      int         y;
      int         s;
      int         previous;
      int         pieces;
      int         tile_list[$];
      int         per_bank[4];
      int         slots;
      int         key;
      bit         seen;

      y = command.rows[r];
      entry.kind      = ENTRY_ROW;
      entry.cmd_index = command.index;
      entry.id        = command.id;
      entry.row       = r;
      entry.sb        = {command.id, 5'(r), (r == command.nrows - 1), (r == 0), 1'b0};
      entry.data      = '0;

      // lanes and the tiles they read
      previous = -2;
      pieces   = 0;
      for (int lane = 0; lane < REF_LANES; lane++) begin
        s = lane_sample(lane);
        if (s >= 0) begin
          // a column at or above 8192 names tile_x modulo 512
          s = s % 8192;
          entry.data[lane*REF_SAMPLE_W +: REF_SAMPLE_W] =
            ref_sample(command.slot, command.picture, command.comp, s, y);
          seen = 0;
          foreach (tile_list[t]) begin
            if (tile_list[t] == s / 16) begin
              seen = 1;
            end
          end
          if (!seen) begin
            tile_list.push_back(s / 16);
          end
          key = tile_key(command.slot, command.comp, s / 16, y / 4);
          if (!command.tiles.exists(key)) begin
            command.tiles[key] = (r << 8) | lane;
          end
        end
      end

      // column pieces: runs of equal or consecutive columns
      for (int j = 0; j < command.ncols; j++) begin
        if (command.columns[j] != previous && command.columns[j] != previous + 1) begin
          pieces++;
        end
        previous = command.columns[j];
      end

      // issue slots: two tiles in one bank column, or four tiles at three reads
      for (int b = 0; b < 4; b++) begin
        per_bank[b] = 0;
      end
      foreach (tile_list[t]) begin
        per_bank[tile_list[t] % 4]++;
      end
      slots = 1;
      for (int b = 0; b < 4; b++) begin
        if (per_bank[b] > 1) begin
          slots = 2;
        end
      end
      if (tile_list.size() > reads_per_cycle) begin
        slots = 2;
      end
      entry.slots = slots;
      entry.tiles = tile_list.size();

      // model self-checks: four tiles, two per bank column, two pieces
      if (pieces > 2) begin
        faults.push_back($sformatf("command %0d row %0d has %0d column pieces", command.index, r,
                                   pieces));
      end
      if (tile_list.size() > 4) begin
        faults.push_back($sformatf("command %0d row %0d reads %0d tiles", command.index, r,
                                   tile_list.size()));
      end
      foreach (per_bank[b]) begin
        if (per_bank[b] > 2) begin
          faults.push_back($sformatf("command %0d row %0d reads %0d tiles in bank column %0d",
                                     command.index, r, per_bank[b], b));
        end
      end
      return entry;
    endfunction

  endclass

endpackage
