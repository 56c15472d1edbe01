// -----------------------------------------------------------------------------
// rfe_split.sv : footprint splitter, row lookups and lane maps
// -----------------------------------------------------------------------------

module rfe_split
  import rfe_pkg::*;
(
  // clock and reset
  input  logic               clk,
  input  logic               rst,

  // footprint in
  input  logic               fp_valid,
  output logic               fp_ready,
  input  fp_t                fp,

  // lookups out (E3)
  output logic               lk_valid,
  input  logic               lk_ready,
  output lookup_t            lk,

  // lane map table of the crossbar
  output logic               map_we,
  output logic [1:0]         map_widx,
  output lane_map_t          map_wdata,
  input  logic               map_free,

  // state for configuration packets
  output logic               idle
);

  // A row counter added to a first row needs one bit more than a coordinate.
  localparam int WIDE_W = COORD_W + 1;

  typedef logic signed [WIDE_W-1:0] wide_t;

  // 16-sample block plus the 8-tap margins
  localparam int MAX_COLS = 23;

  // Column bits that reach a tile index or a sample offset
  localparam int COL_W = TILE_X_W + 4;

  typedef logic [TILE_X_W-1:0] tile_x_t;

  // Tiles of one lookup, by bank column
  typedef struct packed {
    logic [BANK_COLS-1:0]          valid;
    logic [BANK_COLS-1:0][TILE_X_W-1:0] tile_x;
  } tiles_t;

  // Command (or acknowledgement) held by the splitter
  typedef struct packed {
    logic                ack;
    logic [3:0]          status;
    logic [2:0]          op;
    logic [7:0]          id;
    logic [2:0]          slot;
    logic                comp;
    logic [1:0]          map_idx;
    logic [ROWIDX_W-1:0] last_row;
    logic                two_halves;
    coord_t              top;
    coord_t              bottom;
    tiles_t [1:0]        tiles;
  } command_t;

  // Row and half of the command's next lookup
  typedef struct packed {
    logic [ROWIDX_W-1:0] row;
    logic                half;
    wide_t               y;
  } position_t;

  function automatic tile_x_t tile_of(input coord_t col, input logic comp);
    return comp ? col[TILE_X_W+2:3] : col[TILE_X_W+3:4];
  endfunction

  // clamp(x) = max(lo, min(hi, x)); an empty range (hi < lo) gives lo
  function automatic coord_t clamp(input wide_t value, input coord_t lo, input coord_t hi);
    if (hi < lo) begin
      return lo;
    end else if (value > wide_t'(hi)) begin
      return hi;
    end else if (value < wide_t'(lo)) begin
      return lo;
    end
    return coord_t'(value);
  endfunction

  // ---------------------------------------------------------------------------
  // Tiles of a row, from the piece boundaries
  // ---------------------------------------------------------------------------

  // Each piece is a run of consecutive tiles: at most three for a single
  // piece and two each for two pieces, so the tile count and the distance
  // from the first tile fit in two bits. Tiles of the first piece come first
  // in column order and all go to slot 0; a tile of the second piece that
  // repeats one of them is dropped, one that meets another tile's bank
  // column goes to slot 1.
  tile_x_t              first0;
  tile_x_t              last0;
  tile_x_t              first1;
  tile_x_t              last1;
  logic [1:0]           span0;
  logic [1:0]           span1;
  logic [BANK_COLS-1:0][1:0] step0;
  logic [BANK_COLS-1:0][1:0] step1;
  logic [BANK_COLS-1:0] at0;
  logic [BANK_COLS-1:0] at1;
  tile_x_t [BANK_COLS-1:0] tile0;
  tile_x_t [BANK_COLS-1:0] tile1;
  logic [BANK_COLS-1:0] repeat1;
  logic [BANK_COLS-1:0] new1;
  logic [BANK_COLS-1:0] free1;
  logic [BANK_COLS-1:0] fourth;
  logic [BANK_COLS-1:0] second_slot;
  tiles_t [1:0]         new_tiles;

  assign first0 = tile_of(fp.piece0_first, fp.comp);
  assign last0  = tile_of(fp.piece0_last, fp.comp);
  assign first1 = tile_of(fp.piece1_first, fp.comp);
  assign last1  = tile_of(fp.piece1_last, fp.comp);
  assign span0  = last0[1:0] - first0[1:0];
  assign span1  = last1[1:0] - first1[1:0];

  for (genvar c = 0; c < BANK_COLS; c++) begin : g_column
    assign step0[c]   = 2'(c) - first0[1:0];
    assign step1[c]   = 2'(c) - first1[1:0];
    assign at0[c]     = step0[c] <= span0;
    assign at1[c]     = fp.piece1 & (step1[c] <= span1);
    assign tile0[c]   = first0 + tile_x_t'(step0[c]);
    assign tile1[c]   = first1 + tile_x_t'(step1[c]);
    assign repeat1[c] = at0[c] & (tile1[c] == tile0[c]);
    assign new1[c]    = at1[c] & ~repeat1[c];
    assign free1[c]   = new1[c] & ~at0[c];
  end

  // With three reads a cycle, a fourth tile in slot 0 moves to slot 1: it is
  // the last new tile of the second piece in column order.
  always_comb begin
    fourth = '0;
    if ((RFE_READS == 3) && ((at0 | free1) == '1)) begin
      for (int c = 0; c < BANK_COLS; c++) begin
        fourth[c] = free1[c];
        for (int other = 0; other < BANK_COLS; other++) begin
          if (free1[other] && (step1[other] > step1[c])) begin
            fourth[c] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < BANK_COLS; c++) begin
      second_slot[c]              = (new1[c] & at0[c]) | fourth[c];
      new_tiles[0].valid[c]       = at0[c] | (free1[c] & ~fourth[c]);
      new_tiles[0].tile_x[c]      = at0[c] ? tile0[c] : tile1[c];
      new_tiles[1].valid[c]       = second_slot[c];
      new_tiles[1].tile_x[c]      = tile1[c];
    end
  end

  // ---------------------------------------------------------------------------
  // Command register and lookup register (E3)
  // ---------------------------------------------------------------------------

  logic         cur_valid;
  command_t     cur_command;
  position_t    cur_position;
  command_t     fresh_command;
  position_t    fresh_position;
  command_t     src_command;
  position_t    src_position;
  position_t    advanced;
  logic         have;
  logic         fp_take;
  logic         lk_load;
  logic         step;
  logic         more;
  logic         last_row;
  logic         last_half;
  lookup_t      lk_new;

  logic [2:0]   map_count;
  logic [1:0]   alloc_idx;
  logic         alloc;

  // The splitter takes a footprint only when no lookup of the previous one
  // is left to make, so fp_ready does not wait for lk_ready.
  assign fp_ready = ~cur_valid & (fp.ack | (map_count != 3'(MAP_ENTRIES)));
  assign fp_take  = fp_valid & fp_ready;
  assign alloc    = fp_take & ~fp.ack;
  assign lk_load  = ~lk_valid | lk_ready;
  assign have     = cur_valid | fp_take;
  assign step     = lk_load & have;

  always_comb begin
    fresh_command.ack        = fp.ack;
    fresh_command.status     = fp.status;
    fresh_command.op         = fp.op;
    fresh_command.id         = fp.id;
    fresh_command.slot       = fp.slot;
    fresh_command.comp       = fp.comp;
    fresh_command.map_idx    = alloc_idx;
    fresh_command.last_row   = fp.nrows - ROWIDX_W'(1);
    fresh_command.two_halves = |second_slot;
    fresh_command.top        = fp.top;
    fresh_command.bottom     = fp.bottom;
    fresh_command.tiles      = new_tiles;
    fresh_position.row       = '0;
    fresh_position.half      = 1'b0;
    fresh_position.y         = wide_t'(fp.y0);
  end

  // The lookup is built from the command register and from a new footprint
  // side by side; cur_valid selects at the end, after the tile logic.
  function automatic lookup_t lookup_of(input command_t command, input position_t position);
    lookup_t look;
    coord_t  y;
    logic    first;
    logic    last;
    y              = clamp(position.y, command.top, command.bottom);
    first          = position.row == '0;
    last           = position.row == command.last_row;
    look.ack       = command.ack;
    look.map_idx   = command.map_idx;
    look.half      = position.half;
    look.last_half = command.ack | ~command.two_halves | position.half;
    look.slot      = command.slot;
    look.comp      = command.comp;
    look.tile_y    = y[TILE_Y_W+1:2];
    look.line      = y[1:0];
    look.col_valid = command.ack ? '0 : command.tiles[position.half].valid;
    look.tile_x    = command.tiles[position.half].tile_x;
    if (command.ack) begin
      look.sb = {command.id, command.status, command.op, 1'b1};
    end else begin
      look.sb = {command.id, position.row, last, first, 1'b0};
    end
    return look;
  endfunction

  assign lk_new = cur_valid ? lookup_of(cur_command, cur_position)
                            : lookup_of(fresh_command, fresh_position);

  // next half or next row of the command that the lookup came from
  assign src_command  = cur_valid ? cur_command : fresh_command;
  assign src_position = cur_valid ? cur_position : fresh_position;
  assign last_row     = src_position.row == src_command.last_row;
  assign last_half    = src_command.ack | ~src_command.two_halves | src_position.half;

  always_comb begin
    advanced = src_position;
    if (~last_half) begin
      advanced.half = 1'b1;
    end else begin
      advanced.half = 1'b0;
      advanced.row  = src_position.row + ROWIDX_W'(1);
      advanced.y    = src_position.y + wide_t'(1);
    end
  end

  assign more = ~(last_half & (src_command.ack | last_row));

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (step) begin
      cur_valid <= more;
    end else if (fp_take) begin
      cur_valid <= 1'b1;
    end
  end

  // Only the position waits on lk_ready; the command loads with the
  // footprint, which keeps lk_ready's fanout to the position and lk.
  always_ff @(posedge clk) begin
    if (fp_take) begin
      cur_command <= fresh_command;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      cur_position <= advanced;
    end else if (fp_take) begin
      cur_position <= fresh_position;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid <= 1'b0;
    end else if (lk_load) begin
      lk_valid <= have;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      lk <= lk_new;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane map entries
  // ---------------------------------------------------------------------------

  // Entries are used round robin; the crossbar frees the oldest.
  always_ff @(posedge clk) begin
    if (rst) begin
      map_count <= '0;
      alloc_idx <= '0;
    end else begin
      map_count <= map_count + 3'(alloc) - 3'(map_free);
      if (alloc) begin
        alloc_idx <= alloc_idx + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane map, stage 1: piece limits of the command
  // ---------------------------------------------------------------------------

  // The crossbar reads the lane map at E8, five edges after the first lookup
  // register, so the map takes three stages beside the lookups. Here each
  // piece gets the column indexes at which its raw column leaves [left,
  // right], so that the next stage compares indexes with constants.
  logic              stage1_valid;
  logic [1:0]        stage1_idx;
  logic              stage1_comp;
  logic [NCOL_W-1:0] stage1_ncols;
  logic [NCOL_W-1:0] stage1_piece0_cols;
  logic [1:0][COL_W-1:0] stage1_base;
  wide_t [1:0]       stage1_below;
  wide_t [1:0]       stage1_above;
  logic [COL_W-1:0]  stage1_left;
  logic [COL_W-1:0]  stage1_right;
  logic              stage1_empty;
  tiles_t [1:0]      stage1_tiles;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= alloc;
    end
  end

  // Column j of piece p is below left when j < left - base, above right
  // when j > right - base.
  always_ff @(posedge clk) begin
    stage1_idx         <= alloc_idx;
    stage1_comp        <= fp.comp;
    stage1_ncols       <= fp.ncols;
    stage1_piece0_cols <= fp.piece0_cols;
    stage1_base[0]     <= COL_W'(fp.piece0_base);
    stage1_base[1]     <= COL_W'(fp.piece1_base);
    stage1_below[0]    <= wide_t'(fp.left) - wide_t'(fp.piece0_base);
    stage1_below[1]    <= wide_t'(fp.left) - wide_t'(fp.piece1_base);
    stage1_above[0]    <= wide_t'(fp.right) - wide_t'(fp.piece0_base);
    stage1_above[1]    <= wide_t'(fp.right) - wide_t'(fp.piece1_base);
    stage1_left        <= COL_W'(fp.left);
    stage1_right       <= COL_W'(fp.right);
    stage1_empty       <= fp.right < fp.left;
    stage1_tiles       <= new_tiles;
  end

  // ---------------------------------------------------------------------------
  // Lane map, stage 2: clamped column of every footprint column
  // ---------------------------------------------------------------------------

  logic                  stage2_valid;
  logic [1:0]            stage2_idx;
  logic                  stage2_comp;
  logic [NCOL_W-1:0]     stage2_ncols;
  logic [MAX_COLS-1:0][COL_W-1:0] stage2_col;
  tiles_t [1:0]          stage2_tiles;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_idx   <= stage1_idx;
    stage2_comp  <= stage1_comp;
    stage2_ncols <= stage1_ncols;
    stage2_tiles <= stage1_tiles;
    for (int j = 0; j < MAX_COLS; j++) begin
      int piece;
      piece = (NCOL_W'(j) < stage1_piece0_cols) ? 0 : 1;
      if (stage1_empty || ($signed(stage1_below[piece]) > wide_t'(j))) begin
        stage2_col[j] <= stage1_left;
      end else if ($signed(stage1_above[piece]) < wide_t'(j)) begin
        stage2_col[j] <= stage1_right;
      end else begin
        stage2_col[j] <= stage1_base[piece] + COL_W'(j);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane map, stage 3: slot, port and offset of every lane
  // ---------------------------------------------------------------------------

  // Crossbar port of a bank column: with four reads the column itself, with
  // three the rank of the column among those read in the slot.
  function automatic logic [1:0] port_of(input logic [BANK_COLS-1:0] used,
                                         input logic [1:0] column);
    logic [1:0] rank;
    if (RFE_READS == BANK_COLS) begin
      return column;
    end
    rank = '0;
    for (int c = 0; c < BANK_COLS; c++) begin
      if ((2'(c) < column) && used[c]) begin
        rank = rank + 2'd1;
      end
    end
    return rank;
  endfunction

  lane_map_t map_new;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < RFE_READS; p++) begin
        map_new.port_col[s][p] = 2'(p);
      end
      if (RFE_READS != BANK_COLS) begin
        for (int c = BANK_COLS - 1; c >= 0; c--) begin
          if (stage2_tiles[s].valid[c]) begin
            map_new.port_col[s][port_of(stage2_tiles[s].valid, 2'(c))] = 2'(c);
          end
        end
      end
    end

    for (int i = 0; i < LANES; i++) begin
      logic [COL_W-1:0] col;
      logic             present;
      tile_x_t          tile;
      logic [1:0]       column;
      logic             slot;
      if (stage2_comp) begin
        col     = stage2_col[i / 2];
        present = NCOL_W'(i / 2) < stage2_ncols;
      end else begin
        col     = (i < MAX_COLS) ? stage2_col[i] : '0;
        present = (i < MAX_COLS) && (NCOL_W'(i) < stage2_ncols);
      end
      tile   = tile_of(coord_t'(col), stage2_comp);
      column = tile[1:0];
      slot   = stage2_tiles[1].valid[column] & (stage2_tiles[1].tile_x[column] == tile);
      if (present) begin
        map_new.lane[i].zero   = 1'b0;
        map_new.lane[i].slot   = slot;
        map_new.lane[i].port   = port_of(stage2_tiles[slot].valid, column);
        map_new.lane[i].offset = stage2_comp ? {col[2:0], 1'(i % 2)} : col[3:0];
      end else begin
        map_new.lane[i] = '{zero: 1'b1, slot: 1'b0, port: 2'd0, offset: 4'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_we <= 1'b0;
    end else begin
      map_we <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    map_widx  <= stage2_idx;
    map_wdata <= map_new;
  end

  assign idle = ~cur_valid & ~lk_valid & ~stage1_valid & ~stage2_valid & ~map_we;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // lk holds while the tag lookup stalls
  assert property (@(posedge clk) disable iff (rst || $sampled(rst))
                   ~rst & lk_valid & ~lk_ready |=> lk_valid & $stable(lk));

  // every freed entry was in use
  assert property (@(posedge clk) disable iff (rst || $sampled(rst))
                   map_free |-> map_count != '0);

  // a single piece spans at most three tiles, two pieces at most two each
  assert property (@(posedge clk) disable iff (rst || $sampled(rst))
                   fp_take & ~fp.ack |-> (fp.piece1 ? (span0 <= 2'd1) & (span1 <= 2'd1)
                                                    : (span0 <= 2'd2)));

endmodule
