--- a/rtl/rfe_cmd.sv
+++ b/rtl/rfe_cmd.sv
@@ -489,12 +489,30 @@
     end
   end
 
-  // fp register
+  // ---------------------------------------------------------------------------
+  // Missing-descriptor flag
+  // ---------------------------------------------------------------------------
+
+  // Set by a command whose slot has no enabled descriptor as it leaves E1.
+  // The next acknowledgement to leave E1 carries it in status bit 0 and
+  // clears it. Commands and packets leave E1 in order, one at a time.
+  logic missing_flag;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      missing_flag <= 1'b0;
+    end else if (e1_go) begin
+      missing_flag <= ~e1_q.ack & (missing_flag | ~e1_q.slot_en);
+    end
+  end
+
+  // fp register. A command whose slot has no enabled descriptor reads no
+  // tile; keeping it to one piece gives one lookup a row.
   fp_t fp_new;
 
   always_comb begin
     fp_new.ack          = e1_q.ack;
-    fp_new.status       = '0;
+    fp_new.status       = {3'b000, missing_flag};
     fp_new.op           = e1_q.op;
     fp_new.id           = e1_q.id;
     fp_new.slot_en      = e1_q.slot_en;
@@ -510,7 +528,7 @@
     fp_new.piece0_cols  = piece0_cols;
     fp_new.piece0_base  = coord_t'(piece0_base);
     fp_new.piece1_base  = coord_t'(piece1_base);
-    fp_new.piece1       = piece1;
+    fp_new.piece1       = piece1 & e1_q.slot_en;
     fp_new.piece0_first = piece0_first;
     fp_new.piece0_last  = piece0_last;
     fp_new.piece1_first = piece1_first;
--- a/rtl/rfe_pkg.sv
+++ b/rtl/rfe_pkg.sv
@@ -117,7 +117,7 @@
 
   // Row:             {id[7:0], row[4:0], last, first, 1'b0}
   // Acknowledgement: {id[7:0], status[3:0], op[2:0], 1'b1}
-  // status[0] is reserved for the missing-descriptor flag (zero in the base).
+  // status[0] is the missing-descriptor flag; status[3:1] are zero.
 
   // ---------------------------------------------------------------------------
   // Miss link format (miss_data)
@@ -162,7 +162,7 @@
     logic [3:0]          status;       // acknowledgement status
     logic [2:0]          op;           // acknowledged opcode, low bits
     logic [7:0]          id;
-    logic                slot_en;      // descriptor enabled (for the missing-descriptor case)
+    logic                slot_en;      // descriptor enabled; clear: rows of zeros
     logic [2:0]          slot;
     logic                comp;
     coord_t              y0;           // first footprint row
@@ -190,7 +190,7 @@
   // consecutive cycles (half 0, then half 1); each lookup holds at most one
   // tile per bank column.
   typedef struct packed {
-    logic                  ack;       // acknowledgement entry, col_valid is 0
+    logic                  ack;       // no tile reads, zero lanes: acknowledgement or missing slot
     logic [SB_W-1:0]       sb;        // row_sb value of the row
     logic [1:0]            map_idx;   // lane map entry of the command
     logic                  half;      // issue slot that this lookup feeds
--- a/rtl/rfe_split.sv
+++ b/rtl/rfe_split.sv
@@ -48,8 +48,10 @@
     logic [BANK_COLS-1:0][TILE_X_W-1:0] tile_x;
   } tiles_t;
 
-  // Command (or acknowledgement) held by the splitter
+  // Command (or acknowledgement) held by the splitter. The missing bit leads,
+  // so that the other fields keep their register names.
   typedef struct packed {
+    logic                missing;      // slot without an enabled descriptor
     logic                ack;
     logic [3:0]          status;
     logic [2:0]          op;
@@ -186,16 +188,24 @@
   logic [1:0]   alloc_idx;
   logic         alloc;
 
+  // A command to a slot without an enabled descriptor gives rows of zeros.
+  // Its lookups read no tile and, like acknowledgements, take no lane map
+  // entry: the crossbar zeroes every lane of an entry marked ack.
+  logic         fp_missing;
+
+  assign fp_missing = ~fp.ack & ~fp.slot_en;
+
   // The splitter takes a footprint only when no lookup of the previous one
   // is left to make, so fp_ready does not wait for lk_ready.
   assign fp_ready = ~cur_valid & (fp.ack | (map_count != 3'(MAP_ENTRIES)));
   assign fp_take  = fp_valid & fp_ready;
-  assign alloc    = fp_take & ~fp.ack;
+  assign alloc    = fp_take & ~fp.ack & fp.slot_en;
   assign lk_load  = ~lk_valid | lk_ready;
   assign have     = cur_valid | fp_take;
   assign step     = lk_load & have;
 
   always_comb begin
+    fresh_command.missing    = fp_missing;
     fresh_command.ack        = fp.ack;
     fresh_command.status     = fp.status;
     fresh_command.op         = fp.op;
@@ -223,7 +233,7 @@
     y              = clamp(position.y, command.top, command.bottom);
     first          = position.row == '0;
     last           = position.row == command.last_row;
-    look.ack       = command.ack;
+    look.ack       = command.ack | command.missing;
     look.map_idx   = command.map_idx;
     look.half      = position.half;
     look.last_half = command.ack | ~command.two_halves | position.half;
@@ -231,7 +241,7 @@
     look.comp      = command.comp;
     look.tile_y    = y[TILE_Y_W+1:2];
     look.line      = y[1:0];
-    look.col_valid = command.ack ? '0 : command.tiles[position.half].valid;
+    look.col_valid = look.ack ? '0 : command.tiles[position.half].valid;
     look.tile_x    = command.tiles[position.half].tile_x;
     if (command.ack) begin
       look.sb = {command.id, command.status, command.op, 1'b1};
--- a/rtl/rfe_xbar.sv
+++ b/rtl/rfe_xbar.sv
@@ -153,8 +153,9 @@
     assign port_line[p] = bank_rd_data[bank7[p]];
   end
 
-  // An acknowledgement reads no bank: every lane becomes a zero lane here,
-  // which keeps the acknowledgement off the E9 select path.
+  // An acknowledgement, or a row of a slot without a descriptor, reads no
+  // bank: every lane becomes a zero lane here, which keeps ack off the E9
+  // select path.
   lane_sel_t [LANES-1:0] lane7;
   lane_sel_t [LANES-1:0] lane_next;
 
--- a/tb/rfe_ref_pkg.sv
+++ b/tb/rfe_ref_pkg.sv
@@ -169,6 +169,7 @@
     bit          wrap;
     int          wrap_off;
     int          subpic;       // subpicture that bounds it, -1 for the picture
+    bit          missing;      // slot without an enabled descriptor: rows of zeros
     int          columns[REF_MAX_COLS];
     int          rows[REF_MAX_ROWS];
     int          tiles[int];   // every tile it reads, by tile_key: first row and lane
@@ -190,7 +191,7 @@
     int          desc_width8[REF_SLOTS];
     int          desc_height8[REF_SLOTS];
     int          desc_wrap8[REF_SLOTS];
-    bit          desc_enable[REF_SLOTS];   // kept only: no footprint reads it in this revision
+    bit          desc_enable[REF_SLOTS];
 
     // subpicture layout
     int          sub_left8[REF_SUBPICS];
@@ -200,6 +201,9 @@
     bit          sub_written[REF_SUBPICS];   // entries hold no reset value
     int          layout_size;
 
+    // missing-descriptor flag, reported and cleared by the next acknowledgement
+    bit          missing_flag;
+
     // picture held in each slot; kept across a reset, since memory keeps it
     int          picture[REF_SLOTS];
 
@@ -233,7 +237,8 @@
         sub_height8[i] = 0;
         sub_written[i] = 0;
       end
-      layout_size = 0;
+      layout_size  = 0;
+      missing_flag = 0;
     endfunction
 
     // One word accepted on the command link, in order of acceptance
@@ -287,12 +292,13 @@
       entry.cmd_index = command.index;
       entry.id        = command.id;
       entry.row       = -1;
-      entry.sb        = {command.id, 4'b0000, 3'(command.opcode), 1'b1};
+      entry.sb        = {command.id, 3'b000, missing_flag, 3'(command.opcode), 1'b1};
       entry.data      = '0;
       entry.slots     = 0;
       entry.tiles     = 0;
       entries.push_back(entry);
       command.rows_left = 1;
+      missing_flag      = 0;
     endfunction
 
     // -------------------------------------------------------------------------
@@ -321,6 +327,7 @@
       command.slot   = int'(word[64:62]);
       command.comp   = int'(word[65]);
       command.picture = picture[command.slot];
+      command.missing = !desc_enable[command.slot];
 
       // sizes in the component's units
       if (command.comp == 0) begin
@@ -349,6 +356,16 @@
         pos_y          = 2 * blk_y;
       end
 
+      // no enabled descriptor: the usual count of zero rows, no reads, flag set
+      if (command.missing) begin
+        missing_flag = 1;
+        for (int r = 0; r < command.nrows; r++) begin
+          entries.push_back(zero_row(r));
+        end
+        command.rows_left = command.nrows;
+        return;
+      end
+
       // bounds: first subpicture holding the block's luma position
       command.subpic = -1;
       for (int i = 0; i < layout_size; i++) begin
@@ -427,6 +444,19 @@
       return (lane / 2 < command.ncols) ? 2 * command.columns[lane / 2] + (lane % 2) : -1;
     endfunction
 
+    function ref_entry_t zero_row(input int r);
+      ref_entry_t entry;
+      entry.kind      = ENTRY_ROW;
+      entry.cmd_index = command.index;
+      entry.id        = command.id;
+      entry.row       = r;
+      entry.sb        = {command.id, 5'(r), (r == command.nrows - 1), (r == 0), 1'b0};
+      entry.data      = '0;
+      entry.slots     = 1;
+      entry.tiles     = 0;
+      return entry;
+    endfunction
+
     function ref_entry_t make_row(input int r);
       ref_entry_t entry;
       int         y;
--- a/tb/rfe_tb.sv
+++ b/tb/rfe_tb.sv
@@ -1871,6 +1871,258 @@
     wait_idle();
 
     case_reset_stale_beat();
+    case_missing_descriptor();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Missing descriptor
+  // ---------------------------------------------------------------------------
+
+  // What the row link gave each id: acknowledgement status, rows, rows with a
+  // nonzero lane. Checked against the specification, beside the model.
+  bit [3:0]        ack_status_of[int];
+  int              rows_of[int];
+  int              nonzero_rows_of[int];
+
+  always @(posedge core_clk) begin
+    int id;
+    if (core_rst_n && row_valid === 1'b1 && row_ready) begin
+      id = int'(row_sb[15:8]);
+      if (row_sb[0]) begin
+        ack_status_of[id] = row_sb[7:4];
+      end else begin
+        rows_of[id] = rows_of.exists(id) ? rows_of[id] + 1 : 1;
+        if (row_data != '0) begin
+          nonzero_rows_of[id] = nonzero_rows_of.exists(id) ? nonzero_rows_of[id] + 1 : 1;
+        end
+      end
+    end
+  end
+
+  // word with a new id, and its order of acceptance
+  task automatic send_word(input bit [CMD_W-1:0] word, output int index, output int id);
+    id            = take_id();
+    word[111:104] = 8'(id);
+    index         = accepted + cmd_queue.size();
+    send(word);
+  endtask
+
+  task automatic send_packet(output int index, output int id);
+    send_word(other_word(3, 0, 64'h0), index, id);
+  endtask
+
+  task automatic check_ack_status(input string name, input int index, input int id, input bit flag);
+    string where;
+    where = $sformatf("command %0d (id 0x%02h) acknowledgement row - lane -", index, id);
+    if (!ack_status_of.exists(id)) begin
+      fail(where, $sformatf("case %s: acknowledgement not seen", name));
+    end else if (ack_status_of[id] !== {3'b000, flag}) begin
+      fail(where, $sformatf("case %s: status 0x%h, specified 0x%h", name, ack_status_of[id],
+                            {3'b000, flag}));
+    end
+  endtask
+
+  task automatic check_rows(input string name, input int index, input int id, input int nrows,
+                            input bit zero);
+    string where;
+    int    rows;
+    int    nonzero;
+    where   = $sformatf("command %0d (id 0x%02h) row - lane -", index, id);
+    rows    = rows_of.exists(id) ? rows_of[id] : 0;
+    nonzero = nonzero_rows_of.exists(id) ? nonzero_rows_of[id] : 0;
+    if (rows != nrows) begin
+      fail(where, $sformatf("case %s: %0d rows, specified %0d", name, rows, nrows));
+    end
+    if (zero && nonzero != 0) begin
+      fail(where, $sformatf("case %s: %0d rows with a nonzero lane, specified rows of zeros", name,
+                            nonzero));
+    end
+    if (!zero && nonzero == 0) begin
+      fail(where, $sformatf("case %s: every row zero on a loaded slot", name));
+    end
+  endtask
+
+  task automatic check_no_miss(input string name, input int index, input int id,
+                               input int misses_before);
+    if (miss_count != misses_before) begin
+      fail($sformatf("command %0d (id 0x%02h) row - lane -", index, id),
+           $sformatf("case %s: %0d misses for commands without a descriptor", name,
+                     miss_count - misses_before));
+    end
+  endtask
+
+  task automatic clear_case_record();
+    ack_status_of.delete();
+    rows_of.delete();
+    nonzero_rows_of.delete();
+  endtask
+
+  // ECO 2. After a reset no slot is loaded. Slots 4 and 7 are never loaded,
+  // slot 6 is loaded with enable clear and a wrapping width of 1040, at which
+  // a block at x = -19 would need two issue slots a row, slot 5 is loaded
+  // behind a command that names it, slot 0 is loaded.
+  task automatic case_missing_descriptor();
+    int index[8];
+    int id[8];
+    int misses_before;
+    int luma16;
+    int luma16_worst;
+    int packet_index;
+    int packet_id;
+    int first_row;
+    int first_row_worst;
+    bit [CMD_W-1:0] burst[$];
+    bit [CMD_W-1:0] first_words[$];
+
+    // nothing loaded since this reset; the packet after it reports no flag
+    clear_case_record();
+    send_word(other_word(3, 0, 64'h0), index[0], id[0]);
+    reset_engine(2, cmd_queue.pop_back());
+    links_default();
+    wait_idle();
+    check_ack_status("reset, nothing missing", accepted - 1, id[0], 0);
+
+    // never loaded: 23 zero rows, flag in the next acknowledgement, clear in the one after
+    clear_case_record();
+    misses_before = miss_count;
+    send_word(mc_word(100, 40, 15, 15, 0, 0, 4, 0, 0), index[0], id[0]);
+    send_packet(index[1], id[1]);
+    send_packet(index[2], id[2]);
+    wait_idle();
+    check_no_miss("never loaded", index[0], id[0], misses_before);
+    check_rows("never loaded", index[0], id[0], 23, 1);
+    check_ack_status("never loaded, next acknowledgement", index[1], id[1], 1);
+    check_ack_status("never loaded, the one after", index[2], id[2], 0);
+
+    // loaded with enable clear; rows that would take two slots, luma and chroma
+    clear_case_record();
+    misses_before = miss_count;
+    send_word(desc_word(6, 130, 64, 130, 0, 0), index[0], id[0]);
+    send_word(mc_word(0, 24, 15, 15, -19, 0, 6, 0, 0), index[1], id[1]);
+    send_word(mc_word(0, 9, 7, 7, -12, 0, 6, 1, 0), index[2], id[2]);
+    send_packet(index[3], id[3]);
+    send_packet(index[4], id[4]);
+    wait_idle();
+    check_no_miss("enable clear", index[1], id[1], misses_before);
+    check_ack_status("enable clear, its descriptor", index[0], id[0], 0);
+    check_rows("enable clear, luma", index[1], id[1], 23, 1);
+    check_rows("enable clear, chroma", index[2], id[2], 11, 1);
+    check_ack_status("enable clear, next acknowledgement", index[3], id[3], 1);
+    check_ack_status("enable clear, the one after", index[4], id[4], 0);
+
+    // a loaded slot right after an unloaded one, both components
+    send_desc(0, 240, 136, 0);
+    wait_idle();
+    clear_case_record();
+    send_word(mc_word(200, 40, 15, 15, 0, 0, 4, 0, 0), index[0], id[0]);
+    send_word(mc_word(200, 40, 15, 15, 0, 0, 0, 0, 0), index[1], id[1]);
+    send_word(mc_word(100, 20, 7, 7, 0, 0, 6, 1, 0), index[2], id[2]);
+    send_word(mc_word(100, 20, 7, 7, 0, 0, 0, 1, 0), index[3], id[3]);
+    send_packet(index[4], id[4]);
+    wait_idle();
+    check_rows("unloaded before loaded, unloaded luma", index[0], id[0], 23, 1);
+    check_rows("unloaded before loaded, loaded luma", index[1], id[1], 23, 0);
+    check_rows("unloaded before loaded, unloaded chroma", index[2], id[2], 11, 1);
+    check_rows("unloaded before loaded, loaded chroma", index[3], id[3], 11, 0);
+    check_ack_status("unloaded before loaded", index[4], id[4], 1);
+
+    // two such commands before one acknowledgement: reported once
+    clear_case_record();
+    send_word(mc_word(300, 60, 3, 3, 0, 0, 7, 0, 0), index[0], id[0]);
+    send_word(mc_word(300, 60, 3, 3, 0, 0, 4, 1, 0), index[1], id[1]);
+    send_packet(index[2], id[2]);
+    send_packet(index[3], id[3]);
+    wait_idle();
+    check_rows("two before one acknowledgement, first", index[0], id[0], 11, 1);
+    check_rows("two before one acknowledgement, second", index[1], id[1], 7, 1);
+    check_ack_status("two before one acknowledgement", index[2], id[2], 1);
+    check_ack_status("two before one acknowledgement, the one after", index[3], id[3], 0);
+
+    // slot 5 loaded while a command that names it is in flight: the command
+    // keeps its zero rows, the descriptor's own acknowledgement reports it
+    clear_case_record();
+    row_low_left = 30;
+    send_word(mc_word(64, 64, 15, 15, 0, 0, 5, 0, 0), index[0], id[0]);
+    send_word(desc_word(5, 240, 136, 0, 1, 0), index[1], id[1]);
+    send_word(mc_word(64, 64, 15, 15, 0, 0, 5, 0, 0), index[2], id[2]);
+    send_packet(index[3], id[3]);
+    wait_idle();
+    check_rows("loaded in flight, before", index[0], id[0], 23, 1);
+    check_ack_status("loaded in flight, its descriptor", index[1], id[1], 1);
+    check_rows("loaded in flight, after", index[2], id[2], 23, 0);
+    check_ack_status("loaded in flight, the one after", index[3], id[3], 0);
+
+    // reset between the command and the acknowledgement, rows gone
+    clear_case_record();
+    send_word(mc_word(100, 40, 15, 15, 0, 0, 4, 0, 0), index[0], id[0]);
+    wait_idle();
+    check_rows("reset after the rows", index[0], id[0], 23, 1);
+    send_word(other_word(3, 0, 64'h0), index[1], id[1]);
+    reset_engine(1, cmd_queue.pop_back());
+    links_default();
+    wait_idle();
+    check_ack_status("reset after the rows", accepted - 1, id[1], 0);
+
+    // reset with the rows still in the engine, then the flag again
+    clear_case_record();
+    row_low_left = 40;
+    send_word(mc_word(100, 40, 15, 15, 0, 0, 6, 0, 0), index[0], id[0]);
+    wait_cycles(20);
+    send_word(other_word(3, 0, 64'h0), index[1], id[1]);
+    reset_engine(2, cmd_queue.pop_back());
+    links_default();
+    wait_idle();
+    check_ack_status("reset with rows in flight", accepted - 1, id[1], 0);
+    send_word(mc_word(100, 40, 0, 0, 0, 0, 6, 1, 0), index[2], id[2]);
+    send_packet(index[3], id[3]);
+    wait_idle();
+    check_rows("after reset", index[2], id[2], 4, 1);
+    check_ack_status("after reset", index[3], id[3], 1);
+
+    // rows of zeros take one cycle each: 16x16 luma back to back, no miss
+    send(desc_word(6, 130, 64, 130, 0, take_id()));
+    wait_idle();
+    for (int i = 0; i < 6; i++) begin
+      burst.push_back(mc_word(0, 24 + 4 * i, 15, 15, -22 + 3 * i, 0, (i % 2 == 0) ? 6 : 4, 0,
+                              take_id()));
+    end
+    measure_burst(burst, luma16, luma16_worst);
+    $display("CASE missing_descriptor: 16x16 luma commands without a descriptor held the row link %0d cycles",
+             luma16);
+    if (luma16 > 23) begin
+      fail($sformatf("command %0d row - lane -", luma16_worst),
+           $sformatf("case missing_descriptor: rows of zeros held the row link %0d cycles, bound 23",
+                     luma16));
+    end
+    clear_case_record();
+    send_packet(packet_index, packet_id);
+    wait_idle();
+    check_ack_status("after the burst", packet_index, packet_id, 1);
+
+    // first row into an idle engine, luma and chroma
+    first_row       = 0;
+    first_row_worst = -1;
+    first_words.push_back(mc_word(100, 40, 15, 15, 0, 0, 4, 0, take_id()));
+    first_words.push_back(mc_word(100, 40, 7, 7, 0, 0, 6, 1, take_id()));
+    measure_first_row(first_words, first_row, first_row_worst);
+    $display("CASE missing_descriptor: first row of a command without a descriptor %0d edges after acceptance",
+             first_row);
+    if (first_row > 13) begin
+      fail($sformatf("command %0d row 0 lane -", first_row_worst),
+           $sformatf("case missing_descriptor: first row %0d edges after acceptance, bound 13", first_row));
+    end
+
+    // an enabled descriptor of zero size is not missing: every column and
+    // row is 0, read from the fabric as in the base design
+    for (int slot = 0; slot < 8; slot++) begin
+      send(desc_word(slot, 0, 0, 0, 1, take_id()));
+      send_mc(50, 50, 15, 15, 3, 3, slot, 0);
+      send_mc(50, 50, 7, 7, -60, 3, slot, 1);
+    end
+    clear_case_record();
+    send_packet(packet_index, packet_id);
+    wait_idle();
+    check_ack_status("zero size, enabled", packet_index, packet_id, 0);
   endtask
 
   // Second review, case 1: a slot reused for a new picture
--- a/tb/unit/rfe_front_tb.sv
+++ b/tb/unit/rfe_front_tb.sv
@@ -79,18 +79,22 @@
   int model_width8  [REF_SLOTS];
   int model_height8 [REF_SLOTS];
   int model_wrap8   [REF_SLOTS];
+  bit model_enable  [REF_SLOTS];
   int model_left8   [SUBPICS];
   int model_top8    [SUBPICS];
   int model_swidth8 [SUBPICS];
   int model_sheight8[SUBPICS];
   int model_count;
+  bit model_missing_flag;
 
   task automatic model_reset();
     for (int s = 0; s < REF_SLOTS; s++) begin
       model_width8[s]  = 0;
       model_height8[s] = 0;
       model_wrap8[s]   = 0;
+      model_enable[s]  = 0;
     end
+    model_missing_flag = 0;
     for (int e = 0; e < SUBPICS; e++) begin
       model_left8[e]    = 0;
       model_top8[e]     = 0;
@@ -157,6 +161,7 @@
         model_width8[s]  = int'(word[12:3]);
         model_height8[s] = int'(word[22:13]);
         model_wrap8[s]   = int'(word[32:23]);
+        model_enable[s]  = word[33];
       end
       if (op == 2) begin
         int e;
@@ -173,9 +178,10 @@
       ack.last_of_command  = 1'b1;
       ack.ack              = 1'b1;
       ack.descriptor       = (op == 1);
-      ack.sb               = {8'(id), 4'd0, 3'(op), 1'b1};
+      ack.sb               = {8'(id), 3'd0, model_missing_flag, 3'(op), 1'b1};
       ack.last_half        = 1'b1;
       expect_q.push_back(ack);
+      model_missing_flag   = 0;
     end else begin
       model_command(word);
     end
@@ -223,6 +229,25 @@
       y0    = blk_y + mv_y - 3;
       scale = 8;
     end
+    // no enabled descriptor: one lookup a row that reads nothing, marked ack,
+    // with the row's sideband, and no lane map
+    if (!model_enable[slot]) begin
+      model_missing_flag = 1;
+      for (int r = 0; r < nrows; r++) begin
+        expect_t e;
+        e = '0;
+        e.command          = 32'(commands_accepted);
+        e.row              = 8'(r);
+        e.first_of_command = (r == 0);
+        e.last_of_command  = (r == nrows - 1);
+        e.ack              = 1'b1;
+        e.sb               = {8'(id), 5'(r), (r == nrows - 1), (r == 0), 1'b0};
+        e.last_half        = 1'b1;
+        expect_q.push_back(e);
+      end
+      return;
+    end
+
     pic_w  = scale * model_width8[slot];
     pic_h  = scale * model_height8[slot];
     offset = scale * model_wrap8[slot];
@@ -488,7 +513,8 @@
       end
     end else begin
       if (lk.col_valid !== '0) begin
-        $error("lookup: command %0d (acknowledgement): col_valid %b", e.command, lk.col_valid);
+        $error("lookup: command %0d row %0d (acknowledgement or missing descriptor): col_valid %b",
+               e.command, e.row, lk.col_valid);
         errors++;
       end
       if (e.descriptor) begin
@@ -811,7 +837,31 @@
     $display("run: reset descriptor");
     stimulus_q.push_back(mc(100, 200, 16, 16, -5, 7, 3, 0, new_id()));
     stimulus_q.push_back(mc(10, 20, 8, 4, 3, -9, 5, 1, new_id()));
+    stimulus_q.push_back(desc(3, 0, 0, 0, new_id()));
+    stimulus_q.push_back(desc(5, 0, 0, 0, new_id()));
+    stimulus_q.push_back(mc(100, 200, 16, 16, -5, 7, 3, 0, new_id()));
+    stimulus_q.push_back(mc(10, 20, 8, 4, 3, -9, 5, 1, new_id()));
+    drain();
+
+    // missing descriptor: never loaded, loaded with enable clear at a width
+    // whose rows would take two halves, a loaded slot right behind, two
+    // commands before one acknowledgement, the flag clear in the next
+    $display("run: missing descriptor");
+    ready_percent = 60;
+    stimulus_q.push_back(mc(0, 40, 16, 16, -19, 0, 2, 0, new_id()));
+    stimulus_q.push_back(other_packet(3, new_id()));
+    stimulus_q.push_back(other_packet(3, new_id()));
+    stimulus_q.push_back(desc(6, 130, 64, 130, new_id()) & ~(CMD_W'(1) << 33));
+    stimulus_q.push_back(desc(7, 130, 64, 130, new_id()));
+    for (int x = -22; x <= 0; x += 3) begin
+      stimulus_q.push_back(mc(0, 40, 16, 16, x, 0, 6, 0, new_id()));
+      stimulus_q.push_back(mc(0, 40, 16, 16, x, 0, 7, 0, new_id()));
+      stimulus_q.push_back(mc(0, 20, 8, 8, x, 0, 6, 1, new_id()));
+    end
+    stimulus_q.push_back(other_packet(4, new_id()));
+    stimulus_q.push_back(other_packet(5, new_id()));
     drain();
+    ready_percent = 100;
 
     // latency into an idle engine, ready high
     $display("run: latency");
