diff -ruN a/rtl/rfe_dbank.sv b/rtl/rfe_dbank.sv
--- a/rtl/rfe_dbank.sv
+++ b/rtl/rfe_dbank.sv
@@ -32,12 +32,13 @@
   // Fill claim
   // ---------------------------------------------------------------------------
 
-  // A fill takes only a cycle that the next row does not use. The fill path
-  // drops its request one cycle after the grant, so a claim is never followed
-  // by a second one for the same beat.
+  // A fill takes a cycle that the next row does not use, or any cycle once
+  // its beat is old. The fill path drops its request one cycle after the
+  // grant, so a claim is never followed by a second one for the same beat.
   logic claim_next;
+  logic fill_old;
 
-  assign claim_next = wr_req & ~next_use & ~claim;
+  assign claim_next = wr_req & ~claim & (~next_use | fill_old);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -47,6 +48,25 @@
     end
   end
 
+  // Fill age: cycles that the request has been up without a claim. The claim
+  // is set at the end of the FILL_WAIT-th such cycle, so no beat waits
+  // longer. Only the fill buffer's oldest beat requests: this is its age.
+  logic [FILL_AGE_W-1:0] fill_age;
+  logic                  fill_waits;
+
+  assign fill_old   = fill_age == FILL_AGE_W'(FILL_WAIT - 1);
+  assign fill_waits = wr_req & ~claim & ~claim_next;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fill_age <= '0;
+    end else if (fill_waits) begin
+      fill_age <= fill_age + 1'b1;
+    end else begin
+      fill_age <= '0;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Macro pair
   // ---------------------------------------------------------------------------
@@ -134,4 +154,9 @@
     rd_done |-> $past(gate_en && mem_ce && !mem_we));
 `endif
 
+  // a request left without a claim for four cycles (FILL_WAIT) is claimed next
+  a_fill_wait: assert property (@(posedge clk) disable iff (rst || $sampled(rst))
+    (wr_req && !claim && $past(wr_req && !claim, 1) && $past(wr_req && !claim, 2) &&
+     $past(wr_req && !claim, 3)) |=> claim);
+
 endmodule
diff -ruN a/rtl/rfe_pkg.sv b/rtl/rfe_pkg.sv
--- a/rtl/rfe_pkg.sv
+++ b/rtl/rfe_pkg.sv
@@ -40,6 +40,12 @@
   // one row a cycle.
   localparam int OUT_CREDITS  = 7;
 
+  // Fill priority (ECO 1). The memory fabric buffers only four fill beats, so
+  // a beat that has requested its bank for this many cycles takes it ahead of
+  // the next row.
+  localparam int FILL_WAIT    = 4;
+  localparam int FILL_AGE_W   = $clog2(FILL_WAIT);
+
   // ---------------------------------------------------------------------------
   // Coordinates
   // ---------------------------------------------------------------------------
diff -ruN a/tb/rfe_tb.sv b/tb/rfe_tb.sv
--- a/tb/rfe_tb.sv
+++ b/tb/rfe_tb.sv
@@ -187,6 +187,45 @@
   string           miss_where[int];   // command, row and lane of the last miss of each tile key
   ref_command      recent[$];         // the last commands accepted, for the directed cases
 
+  // fill wait at the ports (ECO 1)
+  typedef struct {
+    int                entry;
+    int                beat;
+    int                bank;
+    int                key;
+    int                accepted;      // edge of the transfer on the fill link
+  } meter_beat_t;
+
+  typedef struct {
+    int                entry;
+    int                beat;
+    int                bank;
+    int                key;
+    int                wait_cycles;
+    int                written;       // edge that ends the bank's write cycle
+    string             where;         // first use of the tile
+  } meter_write_t;
+
+  meter_beat_t     meter_q[$];        // live beats accepted, oldest first
+  meter_write_t    meter_log[$];      // waits seen, for the directed cases
+  bit              meter_known;       // the buffer's count follows from the ports
+  bit              meter_start_lost;  // the oldest beat's first request is not known
+  int              meter_count;       // beats in the buffer after the last resolved edge
+  int              meter_hold;        // edges to pass after a reset
+  bit              meter_ready_prev;  // fill_ready at the last edge
+  bit              meter_live_prev;   // a live beat transferred at the last edge
+  bit              meter_live_prev2;  // and at the edge before
+  int              meter_last_write;
+  int              fill_wait_most;
+  int              fill_waits_seen;
+  int              fill_beats_live;   // live beats accepted on the fill link
+  int              ready_low_run;     // edges running with fill_ready low, outside reset
+  int              ready_low_most;
+  bit              row_log_on;
+  int              row_log_cmd[$];    // rows transferred while row_log_on
+  int              row_log_row[$];
+  int              row_log_edge[$];
+
   // reset and handshake history
   bit              reset_seen;
   bit              rst_prev1;
@@ -325,6 +364,11 @@
     if (entry.row <= 0) begin
       first_row_cycle[entry.cmd_index] = cycle;
     end
+    if (row_log_on) begin
+      row_log_cmd.push_back(entry.cmd_index);
+      row_log_row.push_back(entry.row);
+      row_log_edge.push_back(cycle);
+    end
     if (pending.size() == 0 || pending[0].index != entry.cmd_index) begin
       fail(where_entry(entry, -1), "bench: pending command out of step");
       return;
@@ -544,12 +588,199 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Fill wait at the ports (ECO 1)
+  // ---------------------------------------------------------------------------
+
+  // A beat waits from the first cycle in which it requests its bank, as the
+  // fill buffer's oldest beat, to the cycle in which the bank writes it; the
+  // specification allows FILL_WAIT_LIMIT cycles. The write is not seen at the
+  // ports, but fill_ready is registered from the buffer's count as the
+  // specification gives it:
+  //   fill_ready <= (count_next + fill_ready) <= 3
+  // so each edge at which the count, the beat entering and fill_ready add up
+  // to exactly four shows whether the oldest beat left the buffer. Edges where
+  // both answers fit lose the count. It is found again at two edges running
+  // with fill_ready low (four beats in the buffer), or when the engine is
+  // idle, with every live beat written.
+  localparam int FILL_WAIT_LIMIT = 4;
+
+  function automatic int bank_of_key(input int key);
+    return ((key & 1) << 2) | ((key >> 11) & 3);
+  endfunction
+
+  function automatic string where_tile(input int key);
+    ref_command owner;
+    owner = null;
+    foreach (pending[i]) begin
+      if (owner == null && pending[i].is_mc && pending[i].tiles.exists(key)) begin
+        owner = pending[i];
+      end
+    end
+    return where_command(owner, key);
+  endfunction
+
+  task automatic meter_restart();
+    meter_q.delete();
+    meter_known      = 1;
+    meter_start_lost = 0;
+    meter_count      = 0;
+    meter_ready_prev = 0;
+    meter_live_prev  = 0;
+    meter_live_prev2 = 0;
+    meter_last_write = -100;
+  endtask
+
+  // Edge 'cycle' with fill_ready as sampled there; resolves the edge before.
+  task automatic meter_edge(input bit ready, input bit live, input int entry, input int beat);
+    int           count_prev;
+    int           push;
+    int           count_after;
+    int           options;
+    int           fire;
+    bit           allowed;
+    meter_beat_t  head;
+    meter_beat_t  taken;
+    meter_write_t seen;
+    int           start;
+    int           pushed;
+
+    // Longest run of fill_ready low. While a beat waits in the buffer, one
+    // leaves it at least every FILL_WAIT_LIMIT + 1 cycles, and the room for
+    // beats in flight makes fill_ready rise at that edge: outside reset it is
+    // never low at more than FILL_WAIT_LIMIT edges running.
+    ready_low_run = ready ? 0 : ready_low_run + 1;
+    if (meter_hold == 0 && ready_low_run > ready_low_most) begin
+      ready_low_most = ready_low_run;
+    end
+    if (meter_hold == 0 && ready_low_run == FILL_WAIT_LIMIT + 1) begin
+      fail((meter_q.size() > 0) ? where_tile(meter_q[0].key) : where_head(),
+           $sformatf("fill_ready low at %0d edges running, limit %0d", ready_low_run, FILL_WAIT_LIMIT));
+    end
+
+    if (meter_hold > 0) begin
+      // the count is zero after the edge that ends the reset's last cycle
+      meter_hold--;
+      ready_low_run = 0;
+      meter_count      = 0;
+      meter_ready_prev = ready;
+      meter_live_prev2 = 0;
+      meter_live_prev  = 0;
+      return;
+    end
+
+    if (meter_known) begin
+      count_prev = meter_count;
+      push       = meter_live_prev2;
+      options    = 0;
+      fire       = 0;
+      for (int f = 0; f < 2; f++) begin
+        // a write needs a beat that has requested for a cycle, and the bank
+        // writes at most one beat in two cycles
+        allowed = (f == 0)
+               || (count_prev > 0 && meter_q.size() > 0
+                   && meter_q[0].accepted + 1 <= cycle - 3 && meter_last_write <= cycle - 3);
+        count_after = count_prev + push - f;
+        if (allowed && count_after >= 0 && count_after <= 4
+            && ready == ((count_after + int'(meter_ready_prev)) <= 3)) begin
+          options++;
+          fire = f;
+        end
+      end
+      if (options == 0) begin
+        fail(where_head(), $sformatf("fill_ready %0d at edge %0d does not follow a buffer of %0d beats",
+                                     ready, cycle, count_prev + push));
+        meter_known = 0;
+      end else if (options == 2) begin
+        meter_known = 0;
+      end else begin
+        meter_count = count_prev + push - fire;
+        if (fire == 1 && meter_start_lost) begin
+          void'(meter_q.pop_front());
+          meter_start_lost = 0;
+          meter_last_write = cycle - 1;
+        end else if (fire == 1) begin
+          head             = meter_q.pop_front();
+          start            = ((head.accepted + 1 > meter_last_write) ? head.accepted + 1 : meter_last_write) + 1;
+          seen.entry       = head.entry;
+          seen.beat        = head.beat;
+          seen.bank        = head.bank;
+          seen.key         = head.key;
+          seen.wait_cycles = cycle - 1 - start;
+          seen.written     = cycle - 1;
+          seen.where       = where_tile(head.key);
+          meter_log.push_back(seen);
+          meter_last_write = cycle - 1;
+          fill_waits_seen++;
+          if (seen.wait_cycles > fill_wait_most) begin
+            fill_wait_most = seen.wait_cycles;
+          end
+          if (trace) begin
+            $display("TRACE cycle %0d: fill entry %0d beat %0d written into bank %0d after waiting %0d cycles",
+                     cycle - 1, seen.entry, seen.beat, seen.bank, seen.wait_cycles);
+          end
+          if (seen.wait_cycles > FILL_WAIT_LIMIT) begin
+            fail(seen.where,
+                 $sformatf("fill beat %0d of entry %0d (%s) waited %0d cycles for bank %0d, limit %0d",
+                           seen.beat, seen.entry, tile_text(seen.key), seen.wait_cycles, seen.bank,
+                           FILL_WAIT_LIMIT));
+          end
+        end
+      end
+    end else if (!meter_ready_prev && !ready) begin
+      // fill_ready low at two edges running: four beats in the buffer after
+      // the last edge, the newest four that entered by then
+      pushed = 0;
+      foreach (meter_q[i]) begin
+        if (meter_q[i].accepted <= cycle - 2) begin
+          pushed++;
+        end
+      end
+      for (int i = 0; i < pushed - 4; i++) begin
+        void'(meter_q.pop_front());
+      end
+      meter_known      = 1;
+      meter_start_lost = 1;
+      meter_count      = 4;
+      meter_last_write = -100;
+    end
+
+    // the beat accepted at this edge enters the buffer at the next
+    meter_live_prev2 = meter_live_prev;
+    meter_live_prev  = live;
+    meter_ready_prev = ready;
+    if (live) begin
+      taken.entry    = entry;
+      taken.beat     = beat;
+      taken.key      = entry_key[entry];
+      taken.bank     = bank_of_key(taken.key);
+      taken.accepted = cycle;
+      meter_q.push_back(taken);
+      fill_beats_live++;
+    end
+  endtask
+
+  // Idle: every row has left, so every live beat has been written
+  task automatic meter_idle();
+    if (meter_known && meter_q.size() != 0) begin
+      fail(where_tile(meter_q[0].key),
+           $sformatf("fill beat %0d of entry %0d still counted in the buffer with the engine idle",
+                     meter_q[0].beat, meter_q[0].entry));
+    end
+    meter_q.delete();
+    meter_known      = 1;
+    meter_start_lost = 0;
+    meter_count      = 0;
+    meter_last_write = -100;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Links, cycle by cycle
   // ---------------------------------------------------------------------------
 
   always @(posedge core_clk) begin
     bit cmd_taken;
     bit fill_taken;
+    bit fill_live;
     bit row_taken;
     bit miss_taken;
 
@@ -587,6 +818,8 @@
         fill_taken = 1;
       end
       on_reset();
+      meter_restart();
+      meter_hold = 2;
       reset_seen = 1;
       if (trace) begin
         $display("TRACE cycle %0d: core_rst_n sampled low", cycle);
@@ -624,11 +857,18 @@
       miss_held_data = miss_data;
 
       // fill link
+      fill_live = 0;
       if (fill_valid && fill_ready === 1'b1) begin
+        fill_live     = !offered.stale;
         on_fill();
         fill_taken    = 1;
         last_progress = cycle;
       end
+      meter_edge(fill_ready === 1'b1, fill_live, offered.entry, offered.beat);
+      if (meter_hold == 0 && expected.size() == 0 && cmd_queue.size() == 0 && !cmd_valid
+          && busy_count == 0 && beats.size() == 0 && !fill_valid) begin
+        meter_idle();
+      end
 
       // row link
       row_taken = row_valid === 1'b1 && row_ready;
@@ -1454,7 +1694,8 @@
       end
       wait_idle();
     end
-    // fills into banks that top-edge rows read in every cycle: rows go first
+    // fills into banks that top-edge rows read in every cycle: rows go first,
+    // until a beat has waited four cycles
     send_mc(40, 0, 15, 15, 0, -20, 0, 0);
     wait_idle();
     fab_lat_min = 0;
@@ -1483,6 +1724,332 @@
     case_replacement_order();
   endtask
 
+  // ---------------------------------------------------------------------------
+  // ECO 1 directed cases: fill priority
+  // ---------------------------------------------------------------------------
+
+  // Zero-latency fabric, beats in line order, oldest first and back to back,
+  // so that the fill buffer stays full and each write shows at the ports.
+  task automatic fill_links();
+    links_default();
+    fab_lat_min = 0;
+    fab_lat_max = 0;
+    fab_order   = 0;
+    fab_pick    = 0;
+  endtask
+
+  task automatic wait_row_ready();
+    while (row_low_left > 0) begin
+      @(negedge core_clk);
+    end
+  endtask
+
+  // Edge of the row link transfer of command 'index' row 'row' in the row log,
+  // -1 when it is not there
+  function automatic int row_edge(input int index, input int row);
+    foreach (row_log_cmd[i]) begin
+      if (row_log_cmd[i] == index && row_log_row[i] == row) begin
+        return row_log_edge[i];
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic bit row_at(input int at_edge);
+    foreach (row_log_edge[i]) begin
+      if (row_log_edge[i] == at_edge) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Waits seen since log entry 'first' on one bank: count, and how many equal
+  // the limit; any other wait on a held bank fails the case.
+  task automatic check_held_bank(input string name, input int first, input int bank,
+                                 output int seen, output int at_limit);
+    seen     = 0;
+    at_limit = 0;
+    for (int i = first; i < meter_log.size(); i++) begin
+      if (meter_log[i].bank == bank) begin
+        seen++;
+        if (meter_log[i].wait_cycles == FILL_WAIT_LIMIT) begin
+          at_limit++;
+        end else begin
+          fail(meter_log[i].where,
+               $sformatf("case %s: fill beat %0d of entry %0d took held bank %0d after %0d cycles, rule %0d",
+                         name, meter_log[i].beat, meter_log[i].entry, bank,
+                         meter_log[i].wait_cycles, FILL_WAIT_LIMIT));
+        end
+      end
+    end
+  endtask
+
+  // held_head on bank 'bank': row_ready is low, so seven rows of a hit command
+  // spend the output credits and its eighth waits at the head for a credit,
+  // ready and so in next use of its bank. A command behind it misses three
+  // tiles in each of two tile rows, one of them in the held bank (another
+  // set). Rows come first until a beat has waited four cycles: each of the
+  // four beats on the held bank takes it after exactly four, and the other
+  // beats wait one. The beats of the second tile row keep the fill buffer
+  // full while the held bank's beats wait.
+  task automatic case_fill_held_head(input int bank, input int region);
+    int    column;
+    int    hold_tile;
+    int    miss_tile;
+    int    blk_y;
+    int    mv_y;
+    int    miss_y;
+    int    first;
+    int    seen;
+    int    at_limit;
+    string name;
+
+    name      = $sformatf("fill_held_head bank %0d", bank);
+    column    = bank % 4;
+    hold_tile = 12 * region + column;
+    miss_tile = hold_tile + 4;
+    blk_y     = (bank < 4) ? 0 : 1080;   // rows clamp to row 0 or row 1087: parity 0 or 1
+    mv_y      = (bank < 4) ? -20 : 20;
+    miss_y    = (bank < 4) ? 11 : 15;    // tile rows 2 and 3, or 3 and 4
+    fill_links();
+
+    send_mc(16 * hold_tile + 3, blk_y, 0, 0, 0, mv_y, 0, 0);
+    wait_idle();
+
+    first        = meter_log.size();
+    row_low_left = 200;
+    send_mc(16 * hold_tile + 3, blk_y, 0, 0, 0, mv_y, 0, 0);
+    send_mc(16 * miss_tile + 13, miss_y, 15, 0, 0, 0, 0, 0);
+    wait_idle();
+
+    check_held_bank(name, first, bank, seen, at_limit);
+    $display("CASE %s: %0d of 4 beats on the held bank seen at the ports, %0d took it after %0d cycles",
+             name, seen, at_limit, FILL_WAIT_LIMIT);
+    if (at_limit < 4) begin
+      fail($sformatf("command %0d row - lane -", accepted - 1),
+           $sformatf("case %s: %0d of the 4 beats on the held bank seen waiting %0d cycles",
+                     name, at_limit, FILL_WAIT_LIMIT));
+    end
+  endtask
+
+  // stream: row_ready low, so that the last six rows of a 13-row hit command
+  // and the first row of a command behind it that misses in the same bank
+  // (bank column 0, first in allocation order) wait in the row queue. The fabric holds the beats until row_ready is high
+  // again and the six rows stream through the bank, one a cycle. The first
+  // beat waits four cycles, takes the bank, and one row of the stream leaves
+  // a cycle late: no row at the edge five after the write, rows at four and
+  // six after it.
+  task automatic case_fill_stream(input int bank, input int region, input int delay);
+    int    hold_tile;
+    int    miss_tile;
+    int    first;
+    int    stream_cmd;
+    int    written;
+    int    stalled;
+    bit    found;
+    string name;
+
+    name      = $sformatf("fill_stream bank %0d delay %0d", bank, delay);
+    hold_tile = 12 * region + bank;
+    miss_tile = hold_tile + 4;
+    fill_links();
+
+    send_mc(16 * hold_tile + 3, 0, 0, 0, 0, -20, 0, 0);
+    wait_idle();
+
+    first        = meter_log.size();
+    row_log_on   = 1;
+    row_log_cmd.delete();
+    row_log_row.delete();
+    row_log_edge.delete();
+    row_low_left = 60;
+    fab_pause    = 1;
+    stream_cmd   = accepted;
+    send_mc(16 * hold_tile + 3, 0, 0, 5, 0, -20, 0, 0);
+    send_mc(16 * miss_tile + 13, 0, 15, 0, 0, -20, 0, 0);
+    wait_row_ready();
+    wait_cycles(delay);
+    fab_pause = 0;
+    wait_idle();
+    row_log_on = 0;
+
+    found = 0;
+    for (int i = first; i < meter_log.size(); i++) begin
+      if (meter_log[i].bank == bank && meter_log[i].wait_cycles == FILL_WAIT_LIMIT) begin
+        written = meter_log[i].written;
+        stalled = 0;
+        for (int r = 7; r < 13; r++) begin
+          if (row_edge(stream_cmd, r) == written + 6 && row_edge(stream_cmd, r - 1) == written + 4) begin
+            stalled = r;
+          end
+        end
+        if (stalled > 0 && !row_at(written + 5)) begin
+          found = 1;
+          $display("CASE %s: beat %0d of entry %0d waited %0d cycles and took the bank at edge %0d; row %0d of command %0d left one cycle late",
+                   name, meter_log[i].beat, meter_log[i].entry, meter_log[i].wait_cycles, written,
+                   stalled, stream_cmd);
+        end
+      end
+    end
+    if (!found) begin
+      fail($sformatf("command %0d row 7 lane -", stream_cmd),
+           $sformatf("case %s: no beat on bank %0d seen taking it from the stream after %0d cycles",
+                     name, bank, FILL_WAIT_LIMIT));
+    end
+  endtask
+
+  // second_slot (second design review, case 2; tests/cases/eco1_claim_between_slots.txt):
+  // width 1040, x = -19 at the top edge, so that every row reads tiles 63 and
+  // 64 in its first slot and tile 0 in its second, both slots in bank 0. Three
+  // such rows wait in the queue behind a held credit, with a one-slot row that
+  // misses tiles 4, 5 and 6 (tile 4 in bank 0). The beats are held until the
+  // rows stream; the first beat on bank 0 takes it after four cycles. When
+  // that cycle is a second slot's, the slot waits, the first slot's lanes are
+  // kept, and the row leaves at the edge six after the write.
+  task automatic case_fill_second_slot(input int delay, input int miss_tile, output int between);
+    int    first;
+    int    stream_cmd;
+    int    written;
+    string name;
+
+    name = $sformatf("fill_second_slot delay %0d", delay);
+    fill_links();
+
+    first        = meter_log.size();
+    row_log_on   = 1;
+    row_log_cmd.delete();
+    row_log_row.delete();
+    row_log_edge.delete();
+    row_low_left = 60;
+    fab_pause    = 1;
+    stream_cmd   = accepted;
+    send_mc(0, 0, 15, 2, -19, -20, 6, 0);
+    send_mc(16 * miss_tile + 13, 0, 15, 0, 0, -20, 6, 0);
+    wait_row_ready();
+    wait_cycles(delay);
+    fab_pause = 0;
+    wait_idle();
+    row_log_on = 0;
+
+    between = 0;
+    for (int i = first; i < meter_log.size(); i++) begin
+      if (meter_log[i].bank == 0 && meter_log[i].wait_cycles == FILL_WAIT_LIMIT) begin
+        written = meter_log[i].written;
+        for (int r = 7; r < 10; r++) begin
+          if (row_edge(stream_cmd, r) == written + 6) begin
+            between++;
+            $display("CASE %s: beat %0d of entry %0d took bank 0 after %0d cycles, between the slots of row %0d of command %0d",
+                     name, meter_log[i].beat, meter_log[i].entry, meter_log[i].wait_cycles, r,
+                     stream_cmd);
+          end else if (row_edge(stream_cmd, r) == written + 7) begin
+            $display("CASE %s: beat %0d of entry %0d took bank 0 after %0d cycles, before the first slot of row %0d of command %0d",
+                     name, meter_log[i].beat, meter_log[i].entry, meter_log[i].wait_cycles, r,
+                     stream_cmd);
+          end
+        end
+      end
+    end
+  endtask
+
+  // eight_banks: a held head keeps banks 0 to 2 in next use while one row
+  // pair misses tiles 64, 65, 2 and 3 in tile rows 2 and 3 (width 1048, wrap
+  // offset 1008): eight misses, one on each bank. The fabric returns the 32
+  // beats interleaved. Beats on the held banks wait exactly four cycles,
+  // every other beat less.
+  task automatic case_fill_eight_banks();
+    int first;
+    int seen[8];
+    int at_limit;
+    int held_seen;
+    int wait_count;
+    int banks_seen;
+
+    fill_links();
+    send_mc(141, 0, 15, 0, 0, -20, 0, 0);      // tiles 8, 9, 10: banks 0, 1, 2
+    wait_idle();
+
+    first        = meter_log.size();
+    row_low_left = 250;
+    fab_pause    = 1;
+    fab_order    = 2;
+    send_mc(141, 0, 15, 0, 0, -20, 0, 0);
+    send_mc(1039, 13, 15, 15, 0, 0, 5, 0);
+    wait_count = 0;
+    while (busy_count < TRK_ENTRIES && wait_count < 200) begin
+      @(negedge core_clk);
+      wait_count++;
+    end
+    if (busy_count < TRK_ENTRIES) begin
+      fail($sformatf("command %0d row 0 lane -", accepted - 1),
+           $sformatf("case fill_eight_banks: %0d misses out, expected %0d", busy_count, TRK_ENTRIES));
+    end
+    fab_pick  = 1;
+    fab_pause = 0;
+    wait_idle();
+
+    for (int b = 0; b < 8; b++) begin
+      seen[b] = 0;
+    end
+    for (int i = first; i < meter_log.size(); i++) begin
+      seen[meter_log[i].bank]++;
+    end
+    held_seen  = 0;
+    banks_seen = 0;
+    for (int b = 0; b < 3; b++) begin
+      check_held_bank("fill_eight_banks", first, b, wait_count, at_limit);
+      held_seen += at_limit;
+    end
+    for (int b = 0; b < 8; b++) begin
+      banks_seen += (seen[b] > 0);
+    end
+    $display("CASE fill_eight_banks: beats seen by bank %0d %0d %0d %0d %0d %0d %0d %0d, %0d on held banks after %0d cycles",
+             seen[0], seen[1], seen[2], seen[3], seen[4], seen[5], seen[6], seen[7], held_seen,
+             FILL_WAIT_LIMIT);
+    if (banks_seen < 8 || held_seen == 0) begin
+      fail($sformatf("command %0d row 0 lane -", accepted - 1),
+           $sformatf("case fill_eight_banks: beats seen on %0d of 8 banks, %0d on the held banks",
+                     banks_seen, held_seen));
+    end
+  endtask
+
+  // ECO 1 cases; each starts from descriptors of its own
+  task automatic run_fill_priority();
+    int between;
+    int between_all;
+
+    send_desc(0, 240, 136, 0);      // 1920x1088
+    send_desc(5, 131, 40, 126);     // width 1048, wrap offset 1008
+    send_desc(6, 130, 60, 130);     // width 1040, wraparound
+    wait_idle();
+    for (int bank = 0; bank < 8; bank++) begin
+      case_fill_held_head(bank, bank);
+    end
+    case_fill_stream(0, 8, 0);
+
+    // second slot: tiles 63, 64 and 0 made resident, then two alignments
+    fill_links();
+    send_mc(0, 0, 15, 0, -19, -20, 6, 0);
+    wait_idle();
+    between_all = 0;
+    case_fill_second_slot(0, 4, between);
+    between_all += between;
+    case_fill_second_slot(1, 8, between);
+    between_all += between;
+    if (between_all == 0) begin
+      fail($sformatf("command %0d row - lane -", accepted - 1),
+           "case fill_second_slot: no fill took bank 0 between the two slots of a row");
+    end
+
+    case_fill_eight_banks();
+
+    $display("FIGURE fill_wait_max %0d", fill_wait_most);
+    $display("FIGURE fill_ready_low_max %0d", ready_low_most);
+    if (fill_waits_seen == 0) begin
+      fail("command - row - lane -", "no fill beat's wait was seen at the ports");
+    end
+  endtask
+
   // More than eight tiles missing: tracker full, long fabric latency
   task automatic run_tracker();
     send_desc(0, 240, 136, 0);
@@ -1802,6 +2369,43 @@
              held_entry, accepted - 1);
   endtask
 
+  // fill_reset (ECO 1): a reset while a beat waits on a held bank. The
+  // held_head setup of bank 1 runs until the oldest beat in the fill buffer,
+  // on bank 1, has requested for two cycles; core_rst_n is then low for two
+  // cycles with a transfer offered on every port. After the reset the same
+  // setup runs again, and each of its beats on the held bank waits exactly
+  // four cycles: no wait carries over a reset.
+  task automatic case_fill_reset();
+    int hold_tile;
+    int miss_tile;
+    int wait_count;
+
+    send_desc(0, 240, 136, 0);
+    fill_links();
+    hold_tile = 12 * 9 + 1;
+    miss_tile = hold_tile + 4;
+    send_mc(16 * hold_tile + 3, 0, 0, 0, 0, -20, 0, 0);
+    wait_idle();
+
+    row_low_left = 200;
+    send_mc(16 * hold_tile + 3, 0, 0, 0, 0, -20, 0, 0);
+    send_mc(16 * miss_tile + 13, 11, 15, 0, 0, 0, 0, 0);
+    wait_count = 0;
+    while (!(meter_known && meter_q.size() > 0 && meter_q[0].bank == 1
+             && cycle - meter_q[0].accepted >= 4) && wait_count < 300) begin
+      @(negedge core_clk);
+      wait_count++;
+    end
+    if (wait_count >= 300) begin
+      fail($sformatf("command %0d row 0 lane -", accepted - 1),
+           "case fill_reset: no beat seen waiting on bank 1 before the reset");
+    end
+    $display("CASE fill_reset: reset with beat %0d of entry %0d at the head of the fill buffer, after %0d cycles of waiting",
+             meter_q[0].beat, meter_q[0].entry, cycle - meter_q[0].accepted - 1);
+    reset_engine(2, desc_word(0, 240, 136, 0, 1, take_id()));
+    case_fill_held_head(1, 0);
+  endtask
+
   task automatic run_reset();
     int wait_count;
 
@@ -1992,6 +2596,18 @@
     misses_of.delete();
     miss_where.delete();
     recent.delete();
+    meter_restart();
+    meter_log.delete();
+    meter_hold        = 0;
+    fill_wait_most    = 0;
+    fill_waits_seen   = 0;
+    fill_beats_live   = 0;
+    ready_low_run     = 0;
+    ready_low_most    = 0;
+    row_log_on        = 0;
+    row_log_cmd.delete();
+    row_log_row.delete();
+    row_log_edge.delete();
   endtask
 
   initial begin
@@ -2008,11 +2624,17 @@
       "wrap":         run_wrap();
       "subpic":       run_subpic();
       "chroma":       run_chroma();
-      "cold":         run_cold();
+      "cold": begin
+        run_cold();
+        run_fill_priority();
+      end
       "tracker":      run_tracker();
       "backpressure": run_backpressure();
       "config":       run_config();
-      "reset":        run_reset();
+      "reset": begin
+        run_reset();
+        case_fill_reset();
+      end
       "slot_reuse":   run_slot_reuse();
       "random":       run_random();
       default:        fail("command - row - lane -", $sformatf("unknown test %s", test));
@@ -2023,6 +2645,8 @@
              test, seed, accepted, miss_count, busy_most, cycle);
     $display("BENCH: rows of one issue slot %0d, of two %0d, most tiles in a row %0d",
              rows_one_slot, rows_two_slot, tiles_most);
+    $display("BENCH: fill beats: %0d waits seen at the ports, longest %0d cycles; %0d not seen; fill_ready low for at most %0d edges running",
+             fill_waits_seen, fill_wait_most, fill_beats_live - fill_waits_seen, ready_low_most);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
diff -ruN a/tb/unit/rfe_back.f b/tb/unit/rfe_back.f
--- a/tb/unit/rfe_back.f
+++ b/tb/unit/rfe_back.f
@@ -7,4 +7,10 @@
 ../../rtl/rfe_mtrk.sv
 ../../rtl/rfe_issue.sv
 ../../rtl/rfe_fill.sv
+../../rtl/macros/fakeram_256x128.sv
+../../rtl/macros/fakeram7_256x32.sv
+ICGx1_ASAP7_75t_R.sv
+../../rtl/rfe_icg.sv
+../../rtl/rfe_datamem.sv
+../../rtl/rfe_dbank.sv
 rfe_back_tb.sv
diff -ruN a/tb/unit/rfe_back_tb.sv b/tb/unit/rfe_back_tb.sv
--- a/tb/unit/rfe_back_tb.sv
+++ b/tb/unit/rfe_back_tb.sv
@@ -2,10 +2,11 @@
 // rfe_back_tb.sv : unit bench of tag lookup, tracker, issue and fill
 // -----------------------------------------------------------------------------
 
-// The bench stands in for the splitter, the data banks, the output credits and
-// the memory fabric. Every bank write and every row read is checked against a
-// signature of the tile line that the lookup named, and against a shadow of
-// the tag macros, so that a row reading an evicted or unwritten way fails.
+// The bench stands in for the splitter, the output credits and the memory
+// fabric; the data banks are the design's own. Every bank write and every row
+// read is checked against a signature of the tile line that the lookup named,
+// and against a shadow of the tag macros, so that a row reading an evicted or
+// unwritten way fails.
 // Plusargs: +test=NAME (random, zero, stream, dr8, reset, full, eco_claim),
 // +seed=N.
 module rfe_back_tb;
@@ -449,61 +450,62 @@
   end
 
   // ---------------------------------------------------------------------------
-  // Data banks (claim rule of the data bank)
+  // Data banks (the design's rfe_dbank, with its claim rule)
   // ---------------------------------------------------------------------------
 
-  logic [31:0] bank_mem [BANKS][256];
-  logic        bank_written [BANKS][256];
-  logic [BANKS-1:0] claim_q;
-
-  assign bank_claim = claim_q;
-
-  // Claim rules: CLAIM_BASE is the base design's; CLAIM_ECO adds ECO 1's "or
-  // the beat has waited four cycles"; CLAIM_ECO_AIMED holds such an aged claim
-  // back to the worst cycle, the one after a row's first slot issues, so that
-  // it falls between the row's two slots.
-  typedef enum int {CLAIM_BASE, CLAIM_ECO, CLAIM_ECO_AIMED} claim_rule_t;
-
-  localparam int BEAT_AGE_MAX = 4;
+  logic [31:0]                  bank_mem [BANKS][256];
+  logic                         bank_written [BANKS][256];
+  logic [BANKS-1:0][LINE_W-1:0] bank_rd_data;
+
+  for (genvar b = 0; b < BANKS; b++) begin : g_bank
+    rfe_dbank u_dbank (
+      .clk        (clk),
+      .rst        (rst),
+      .scan_en    (1'b0),
+      .rd_en      (bank_rd_en[b]),
+      .rd_addr    (bank_rd_addr[b]),
+      .next_use   (bank_next_use[b]),
+      .wr_req     (bank_wr_req[b]),
+      .wr_addr    (bank_wr_addr),
+      .wr_data    (bank_wr_data),
+      .claim      (bank_claim[b]),
+      .rd_data    (bank_rd_data[b])
+    );
+  end
 
-  claim_rule_t      claim_rule = CLAIM_BASE;
-  int               beat_age [BANKS];
-  logic [BANKS-1:0] beat_aged;
-  logic [BANKS-1:0] eco_take;
-  logic             first_slot_issue;
+  // Fill wait: cycles that the oldest beat requests its bank without a claim,
+  // counted here apart from the bank's own age. The beat is written in the
+  // claimed cycle; the limit is FILL_WAIT cycles (ECO 1).
+  int     wait_now [BANKS];
+  int     wait_most = 0;
+  int     waits_seen = 0;
+  int     limit_count [BANKS];      // beats that waited exactly FILL_WAIT cycles
 
-  // cycles that the beat at the head of the fill buffer has asked for its bank
-  always_ff @(posedge clk) begin
+  always @(posedge clk) begin
     for (int b = 0; b < BANKS; b++) begin
-      if (rst || !bank_wr_req[b] || claim_q[b]) begin
-        beat_age[b] <= 0;
+      if (rst) begin
+        wait_now[b] = 0;
+      end else if (bank_claim[b]) begin
+        waits_seen++;
+        if (wait_now[b] == FILL_WAIT) begin
+          limit_count[b]++;
+        end
+        if (wait_now[b] > wait_most) begin
+          wait_most = wait_now[b];
+        end
+        if (wait_now[b] > FILL_WAIT) begin
+          fail($sformatf("bank %0d: beat %0d of entry %0d waited %0d cycles for its bank, limit %0d",
+                         b, fw_beat, fw_id, wait_now[b], FILL_WAIT));
+        end
+        wait_now[b] = 0;
+      end else if (bank_wr_req[b]) begin
+        wait_now[b]++;
       end else begin
-        beat_age[b] <= beat_age[b] + 1;
+        wait_now[b] = 0;
       end
     end
   end
 
-  assign first_slot_issue = iss.valid && !iss.ack && !iss.last_slot;
-
-  always_comb begin
-    for (int b = 0; b < BANKS; b++) begin
-      beat_aged[b] = beat_age[b] >= BEAT_AGE_MAX;
-    end
-    case (claim_rule)
-      CLAIM_ECO:       eco_take = beat_aged;
-      CLAIM_ECO_AIMED: eco_take = first_slot_issue ? beat_aged : '0;
-      default:         eco_take = '0;
-    endcase
-  end
-
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      claim_q <= '0;
-    end else begin
-      claim_q <= bank_wr_req & (~bank_next_use | eco_take) & ~claim_q;
-    end
-  end
-
   // ---------------------------------------------------------------------------
   // Fabric
   // ---------------------------------------------------------------------------
@@ -628,6 +630,11 @@
   logic   second_due = 1'b0;
   int     n_between = 0;
 
+  // read data of each bank, due in its read register two edges after the issue
+  logic        rd_due   [2][BANKS];
+  logic [31:0] rd_want  [2][BANKS];
+  string       rd_where [2][BANKS];
+
   function automatic logic [BANKS-1:0] banks_of(input lookup_t l);
     logic [BANKS-1:0] banks;
     banks = '0;
@@ -644,10 +651,26 @@
   always @(posedge clk) begin
     if (rst) begin
       second_due = 1'b0;
+      for (int b = 0; b < BANKS; b++) begin
+        rd_due[0][b] = 1'b0;
+        rd_due[1][b] = 1'b0;
+      end
     end else begin
+      // read registers of the banks
+      for (int b = 0; b < BANKS; b++) begin
+        if (rd_due[1][b] && (bank_rd_data[b] !== {5{rd_want[1][b]}})) begin
+          fail($sformatf("%s: bank %0d read register %h, expected the line %h", rd_where[1][b], b,
+                         bank_rd_data[b][31:0], rd_want[1][b]));
+        end
+        rd_due[1][b]   = rd_due[0][b];
+        rd_want[1][b]  = rd_want[0][b];
+        rd_where[1][b] = rd_where[0][b];
+        rd_due[0][b]   = 1'b0;
+      end
+
       // no bank is read and claimed in one cycle
       for (int b = 0; b < BANKS; b++) begin
-        if (bank_rd_en[b] && claim_q[b]) begin
+        if (bank_rd_en[b] && bank_claim[b]) begin
           fail($sformatf("%s lane column %0d: bank %0d read and claimed in one cycle",
                          (exp_q.size() != 0) ? where(exp_q[0]) : "no lookup", b % BANK_COLS, b));
         end
@@ -658,7 +681,7 @@
         logic [BANKS-1:0] due_banks;
         due_banks = banks_of(exp_q[0].l);
         for (int b = 0; b < BANKS; b++) begin
-          if (due_banks[b] && claim_q[b]) begin
+          if (due_banks[b] && bank_claim[b]) begin
             n_between++;
             if (iss.valid) begin
               fail($sformatf("%s lane column %0d: second slot issued while bank %0d is claimed",
@@ -673,7 +696,7 @@
 
       // writes
       for (int b = 0; b < BANKS; b++) begin
-        if (claim_q[b]) begin
+        if (bank_claim[b]) begin
           logic [31:0] want;
           want = line_sig(entry_tile[fw_id], fw_beat);
           if (!fw_fire || (u_fill.head_bank != BANK_W'(b))) begin
@@ -739,6 +762,9 @@
                 fail($sformatf("%s lane column %0d: bank %0d line %h not written with %s",
                                where(it), c, b, a, tile_str(t)));
               end
+              rd_due[0][b]   = 1'b1;
+              rd_want[0][b]  = line_sig(t, it.l.line);
+              rd_where[0][b] = $sformatf("%s lane column %0d", where(it), c);
             end
           end
         end
@@ -843,6 +869,10 @@
       entry_busy[e] = 1'b0;
     end
     for (int b = 0; b < BANKS; b++) begin
+      wait_now[b]    = 0;
+      limit_count[b] = 0;
+      rd_due[0][b]   = 1'b0;
+      rd_due[1][b]   = 1'b0;
       for (int s = 0; s < SETS; s++) begin
         for (int w = 0; w < WAYS; w++) begin
           shadow_set[b][s][w] = 1'b0;
@@ -942,23 +972,27 @@
 
       "eco_claim": begin
         int between_before;
-        int credit_hold;
+        int between_aimed;
+        int limit_before;
+        int limit_aimed;
+        int misses_before;
+        int hold;
         int aimed_cmd;
+        int miss_tiles[4];
 
-        // ECO 1's rule on random traffic: aged beats claim whenever they age,
-        // between slots too
-        claim_rule = CLAIM_ECO;
+        // ECO 1's rule on random traffic: beats that have waited four cycles
+        // claim whatever the next slot uses, between slots too
         for (int i = 0; i < 60; i++) begin
           add_random_cmd(12);
         end
         wait_done("eco_claim random");
-        $display("eco_claim random: %0d claims between a row's slots", n_between);
+        $display("eco_claim random: %0d claims between a row's slots, longest fill wait %0d cycles",
+                 n_between, wait_most);
 
         // DR-2's row (width 1040, x = -19): tiles 63 and 64 in the first slot
         // (bank columns 3 and 0), tile 0 in the second (bank column 0). The
         // rows are made resident first, in slot 5, which the random commands
         // leave alone.
-        claim_rule     = CLAIM_ECO_AIMED;
         fab_lat_max    = 0;
         fab_miss_ready = 16;
         fab_fill_offer = 16;
@@ -969,37 +1003,55 @@
           @(posedge clk);
         end
 
-        // Seven one-slot rows spend every output credit.
-        credit_rate = 0;
-        add_cmd(3'd5, 1'b0, 0, OUT_CREDITS, '{63});
-        wait_done("eco_claim credits spent");
-
-        // Three two-slot rows wait for a credit at the head, so that bank 0
-        // stays in next use; a row behind them misses tile 8 (bank 0, set 2),
-        // whose beats then wait for bank 0 and age.
-        aimed_cmd = n_cmd;
-        add_cmd(3'd5, 1'b0, 0, 3, '{63, 64, 0});
-        add_cmd(3'd5, 1'b0, 0, 1, '{8});
-        credit_hold = 0;
-        while ((credit_hold < 200) && !beat_aged[0]) begin
-          @(posedge clk);
-          credit_hold++;
-        end
-        if (!beat_aged[0]) begin
-          fail($sformatf("eco_claim: no beat aged on bank 0 after %0d cycles without credits", credit_hold));
-        end
+        // Each pass: seven one-slot rows spend every output credit; three
+        // two-slot rows then wait at the head for a credit, and a row behind
+        // them misses a tile of bank 0 (tile 8, 4, 12 or 20), whose beats the
+        // fabric holds. Credits return, the two-slot rows stream through
+        // bank 0, and the beats are let go 0 to 3 cycles later. The first beat
+        // takes bank 0 after four cycles, either in a first slot's cycle or
+        // between the two slots of a row.
+        miss_tiles    = '{8, 4, 12, 20};
+        between_aimed = 0;
+        limit_aimed   = 0;
+        for (int delay = 0; delay < 4; delay++) begin
+          credit_rate = 0;
+          add_cmd(3'd5, 1'b0, 0, OUT_CREDITS, '{63});
+          wait_done("eco_claim credits spent");
+
+          aimed_cmd      = n_cmd;
+          fab_fill_offer = 0;
+          misses_before  = n_miss;
+          add_cmd(3'd5, 1'b0, 0, 3, '{63, 64, 0});
+          add_cmd(3'd5, 1'b0, 0, 1, '{miss_tiles[delay]});
+          hold = 0;
+          while ((hold < 200) && (n_miss == misses_before)) begin
+            @(posedge clk);
+            hold++;
+          end
+          if (n_miss == misses_before) begin
+            fail($sformatf("eco_claim command %0d row 0: no miss for tile %0d after %0d cycles",
+                           aimed_cmd + 1, miss_tiles[delay], hold));
+          end
 
-        // Credits return: each aged claim falls in the cycle after a first
-        // slot issues, on the bank of its second slot.
-        $display("eco_claim aimed: beat on bank 0 aged after %0d cycles without credits", credit_hold);
-        between_before = n_between;
-        credit_rate    = 16;
-        wait_done("eco_claim aimed");
-        $display("eco_claim aimed: %0d claims between a row's slots", n_between - between_before);
-        if ((n_between - between_before) == 0) begin
+          between_before = n_between;
+          limit_before   = limit_count[0];
+          credit_rate    = 16;
+          repeat (delay) @(posedge clk);
+          fab_fill_offer = 16;
+          wait_done("eco_claim aimed");
+          $display("eco_claim aimed, beats let go %0d cycles after the credits: %0d claims between a row's slots, %0d beats on bank 0 after %0d cycles",
+                   delay, n_between - between_before, limit_count[0] - limit_before, FILL_WAIT);
+          between_aimed += n_between - between_before;
+          limit_aimed   += limit_count[0] - limit_before;
+        end
+        if (between_aimed == 0) begin
           fail($sformatf("eco_claim command %0d rows 0-2: no claim fell between a row's two slots",
                          aimed_cmd));
         end
+        if (limit_aimed == 0) begin
+          fail($sformatf("eco_claim command %0d rows 0-2: no beat took bank 0 from the stream after %0d cycles",
+                         aimed_cmd, FILL_WAIT));
+        end
       end
 
       default: begin
@@ -1009,6 +1061,10 @@
 
     $display("test %s seed %0d: %0d commands, %0d slots issued, %0d rows, %0d misses (%0d of resident tiles), %0d beats, %0d stale, %0d claims between slots",
              test_name, seed, n_cmd, n_issue, n_rows, n_miss, n_refetch, n_beat, n_stale, n_between);
+    $display("FIGURE fill_wait_max %0d", wait_most);
+    if (waits_seen == 0) begin
+      fail("no fill beat written");
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
diff -ruN a/tb/unit/rfe_data_tb.sv b/tb/unit/rfe_data_tb.sv
--- a/tb/unit/rfe_data_tb.sv
+++ b/tb/unit/rfe_data_tb.sv
@@ -198,6 +198,8 @@
   int          fill_bank;
   logic [BANKS-1:0] exp_claim;
   logic        claim_checked;
+  int          fill_age [BANKS];   // cycles the request has been up without a claim
+  int          second_waits;       // second slots held by a claim on their banks
 
   // run settings
   string       test;
@@ -452,13 +454,15 @@
     if (slot_q.size() > 0 && !in_reset) begin
       rec = slot_q[0];
       if (rec.slot) begin
-        // Second slot: next_use has kept fills off its banks. It may wait,
-        // as a second slot that waits for its tile does; nothing else goes
-        // in between.
+        // Second slot: next_use keeps young fills off its banks, but a beat
+        // that has waited FILL_WAIT cycles claims the bank regardless. The
+        // slot then waits, as a second slot that waits for its tile does;
+        // nothing else goes in between.
         if ((slot_banks(rec) & bank_claim) != '0) begin
-          fail($sformatf("cmd %0d row %0d: second slot finds a claimed bank", rec.cmd, rec.row));
+          second_waits++;
+        end else begin
+          go = pick(100) < issue_percent;
         end
-        go = pick(100) < issue_percent;
       end else if (credits > 0 && pick(100) < issue_percent && (slot_banks(rec) & bank_claim) == '0) begin
         go = 1'b1;
         credits--;
@@ -738,6 +742,10 @@
     fill_bank = 0;
     claim_checked = 1'b0;
     exp_claim = '0;
+    second_waits = 0;
+    for (int b = 0; b < BANKS; b++) begin
+      fill_age[b] = 0;
+    end
     model_reset();
 
     // reset for four edges
@@ -780,6 +788,9 @@
         resets++;
         model_reset();
         claim_checked = 1'b0;
+        for (int b = 0; b < BANKS; b++) begin
+          fill_age[b] = 0;
+        end
         bank_rd_en = '0;
         iss = '0;
         bank_next_use = '0;
@@ -824,8 +835,13 @@
         fail($sformatf("credits %0d above %0d", credits, OUT_CREDITS));
       end
 
-      // claim expected after the coming edge
-      exp_claim = bank_wr_req & ~bank_next_use & ~bank_claim;
+      // claim expected after the coming edge: a cycle that the next slot
+      // does not use, or the fourth cycle of waiting (ECO 1)
+      for (int b = 0; b < BANKS; b++) begin
+        exp_claim[b] = bank_wr_req[b] && !bank_claim[b]
+                    && (!bank_next_use[b] || fill_age[b] == FILL_WAIT - 1);
+        fill_age[b] = (bank_wr_req[b] && !bank_claim[b] && !exp_claim[b]) ? fill_age[b] + 1 : 0;
+      end
       claim_checked = 1'b1;
 
       // end of run: every row out, every credit back, every stage idle
@@ -864,6 +880,7 @@
              test, seed, cmd_count, ack_count, row_count, two_slot_rows, transfers);
     $display("cycles %0d, rows held at most %0d, issue to transfer %0d to %0d cycles, resets %0d",
              cycle, max_rows_in_out, min_latency, max_latency, resets);
+    $display("second slots held by a fill claim %0d", second_waits);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
