// -----------------------------------------------------------------------------
// rfe_pkg.sv : widths, formats and unit boundary types
// -----------------------------------------------------------------------------

package rfe_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------

  // Tile reads per cycle: 4, or 3 (a row that touches four tiles then takes two
  // issue slots). Set to the value whose placed count after the clock tree and
  // hold repair lies nearer 50,000 cells: 55,000 at 3 against 59,533 at 4.
  localparam int RFE_READS = 3;

  localparam int SAMPLE_W     = 10;
  localparam int LANES        = 32;
  localparam int ROW_W        = LANES * SAMPLE_W;         // 320
  localparam int LINE_SAMPLES = 16;
  localparam int LINE_W       = LINE_SAMPLES * SAMPLE_W;  // 160
  localparam int TILE_LINES   = 4;

  localparam int BANK_COLS    = 4;
  localparam int BANKS        = 8;                        // {parity, column}
  localparam int SETS         = 32;
  localparam int WAYS         = 2;
  localparam int TRK_ENTRIES  = 8;
  localparam int REF_SLOTS    = 8;
  localparam int SUBPICS      = 16;
  localparam int MAX_TILES    = 4;                        // per footprint row

  localparam int CMD_W        = 128;
  localparam int MISS_W       = 48;
  localparam int SB_W         = 16;
  localparam int SCAN_CHAINS  = 8;

  // Rows in flight from issue to the row link. A credit spent for the E6 edge
  // is counted again at issue seven edges later (transfer at E11, credit pulse
  // registered there, count updated at the next edge), so seven credits keep
  // one row a cycle.
  localparam int OUT_CREDITS  = 7;

  // ---------------------------------------------------------------------------
  // Coordinates
  // ---------------------------------------------------------------------------

  // Sample coordinates are signed 15-bit: positions reach 8191 and a motion
  // vector reaches +-8191, so the sum needs 15 bits with sign.
  localparam int COORD_W    = 15;
  localparam int POS_W      = 13;   // block position, unsigned
  localparam int MV_W       = 14;   // motion vector, signed, integer samples
  localparam int DIM8_W     = 10;   // picture and subpicture sizes in units of 8
  localparam int TILE_X_W   = 9;    // 16-sample tile columns (8192 / 16)
  localparam int TILE_Y_W   = 11;   // 4-row tile rows (8192 / 4)
  localparam int SET_W      = 5;
  localparam int TAG_W      = 16;   // {slot, comp, tile_x[8:4], tile_y[10:4]}
  localparam int TAG_WAY_W  = 23;   // half of a 46-bit tag macro word
  localparam int DADDR_W    = 8;    // {set, way, line}
  localparam int TRK_W      = 3;
  localparam int ROWIDX_W   = 5;    // up to 23 footprint rows
  localparam int NCOL_W     = 5;    // up to 23 footprint columns (or pairs)

  typedef logic signed [COORD_W-1:0] coord_t;

  // ---------------------------------------------------------------------------
  // Command link format (cmd_data)
  // ---------------------------------------------------------------------------

  localparam logic [3:0] OP_MC      = 4'h0;  // motion-compensation command
  localparam logic [3:0] OP_DESC    = 4'h1;  // reference descriptor packet
  localparam logic [3:0] OP_SUBPIC  = 4'h2;  // subpicture layout packet
  // Every other opcode is a configuration packet that loads nothing.

  typedef struct packed {
    logic [3:0]          op;        // [127:124]
    logic [11:0]         rsvd1;     // [123:112]
    logic [7:0]          id;        // [111:104] echoed in row_sb
    logic [37:0]         rsvd0;     // [103:66]
    logic                comp;      // [65] 0 luma, 1 chroma
    logic [2:0]          slot;      // [64:62]
    logic signed [MV_W-1:0] mv_y;   // [61:48]
    logic signed [MV_W-1:0] mv_x;   // [47:34]
    logic [3:0]          h_m1;      // [33:30]
    logic [3:0]          w_m1;      // [29:26]
    logic [POS_W-1:0]    blk_y;     // [25:13]
    logic [POS_W-1:0]    blk_x;     // [12:0]
  } mc_cmd_t;

  typedef struct packed {
    logic [3:0]          op;        // [127:124]
    logic [11:0]         rsvd1;     // [123:112]
    logic [7:0]          id;        // [111:104]
    logic [69:0]         rsvd0;     // [103:34]
    logic                enable;    // [33]
    logic [DIM8_W-1:0]   wrap8;     // [32:23] wraparound offset / 8, 0: none
    logic [DIM8_W-1:0]   height8;   // [22:13]
    logic [DIM8_W-1:0]   width8;    // [12:3]
    logic [2:0]          slot;      // [2:0]
  } desc_pkt_t;

  typedef struct packed {
    logic [3:0]          op;        // [127:124]
    logic [11:0]         rsvd1;     // [123:112]
    logic [7:0]          id;        // [111:104]
    logic [54:0]         rsvd0;     // [103:49]
    logic [DIM8_W-1:0]   height8;   // [48:39]
    logic [DIM8_W-1:0]   width8;    // [38:29]
    logic [DIM8_W-1:0]   top8;      // [28:19]
    logic [DIM8_W-1:0]   left8;     // [18:9]
    logic [4:0]          count;     // [8:4] layout size, 0 to 16
    logic [3:0]          index;     // [3:0]
  } subpic_pkt_t;

  // ---------------------------------------------------------------------------
  // Row sideband (row_sb)
  // ---------------------------------------------------------------------------

  // Row:             {id[7:0], row[4:0], last, first, 1'b0}
  // Acknowledgement: {id[7:0], status[3:0], op[2:0], 1'b1}
  // status[0] is reserved for the missing-descriptor flag (zero in the base).

  // ---------------------------------------------------------------------------
  // Miss link format (miss_data)
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [20:0]         rsvd;      // [47:27] zero
    logic [TILE_Y_W-1:0] tile_y;    // [26:16]
    logic [TILE_X_W-1:0] tile_x;    // [15:7]
    logic                comp;      // [6]
    logic [2:0]          slot;      // [5:3]
    logic [TRK_W-1:0]    entry;     // [2:0] returned as fill_id
  } miss_t;

  // ---------------------------------------------------------------------------
  // Cache mapping
  // ---------------------------------------------------------------------------

  function automatic logic [SET_W-1:0] tile_set(input logic [TILE_X_W-1:0] tx,
                                                input logic [TILE_Y_W-1:0] ty);
    return {ty[3:1], tx[3:2]};
  endfunction

  function automatic logic [TAG_W-1:0] tile_tag(input logic [2:0] slot,
                                                input logic comp,
                                                input logic [TILE_X_W-1:0] tx,
                                                input logic [TILE_Y_W-1:0] ty);
    return {slot, comp, tx[8:4], ty[10:4]};
  endfunction

  // ---------------------------------------------------------------------------
  // Footprint: command front end to splitter
  // ---------------------------------------------------------------------------

  // Columns and pairs below are in the component's own units (luma samples or
  // chroma pairs). Bounds are inclusive. The wrap test is made in the front
  // end: the columns of a row fall into at most two pieces, each a run of raw
  // columns clamped to [left, right]. Column j < piece0_cols is
  // clamp(piece0_base + j), every later column is clamp(piece1_base + j).
  typedef struct packed {
    logic                ack;          // configuration acknowledgement, no reads
    logic [3:0]          status;       // acknowledgement status
    logic [2:0]          op;           // acknowledged opcode, low bits
    logic [7:0]          id;
    logic                slot_en;      // descriptor enabled (for the missing-descriptor case)
    logic [2:0]          slot;
    logic                comp;
    coord_t              y0;           // first footprint row
    logic [ROWIDX_W-1:0] nrows;        // footprint rows
    coord_t              top;          // row bounds
    coord_t              bottom;
    logic [NCOL_W-1:0]   ncols;        // footprint columns
    coord_t              left;         // column bounds after subpicture selection
    coord_t              right;
    logic [NCOL_W-1:0]   piece0_cols;  // columns in the first piece
    coord_t              piece0_base;  // raw column of footprint column 0, first piece
    coord_t              piece1_base;  // the same for the second piece
    logic                piece1;       // a second piece exists
    coord_t              piece0_first; // clamped first and last column of each piece
    coord_t              piece0_last;
    coord_t              piece1_first;
    coord_t              piece1_last;
  } fp_t;

  // ---------------------------------------------------------------------------
  // Lookup: splitter to tag lookup, one per cycle
  // ---------------------------------------------------------------------------

  // A row whose tiles need two issue slots is sent as two lookups on
  // consecutive cycles (half 0, then half 1); each lookup holds at most one
  // tile per bank column.
  typedef struct packed {
    logic                  ack;       // acknowledgement entry, col_valid is 0
    logic [SB_W-1:0]       sb;        // row_sb value of the row
    logic [1:0]            map_idx;   // lane map entry of the command
    logic                  half;      // issue slot that this lookup feeds
    logic                  last_half; // the row is complete after this lookup
    logic [2:0]            slot;
    logic                  comp;
    logic [TILE_Y_W-1:0]   tile_y;
    logic [1:0]            line;
    logic [BANK_COLS-1:0]  col_valid;
    logic [BANK_COLS-1:0][TILE_X_W-1:0] tile_x;
  } lookup_t;

  // ---------------------------------------------------------------------------
  // Lane map: splitter to crossbar, one entry per command in flight
  // ---------------------------------------------------------------------------

  // Lane i of a row takes sample 'offset' of the line read on crossbar port
  // 'port' in issue slot 'slot'; a zero lane is driven to 0.
  typedef struct packed {
    logic                zero;
    logic                slot;
    logic [1:0]          port;
    logic [3:0]          offset;
  } lane_sel_t;

  localparam int MAP_ENTRIES = 4;

  typedef struct packed {
    // Bank column read on each crossbar port, per issue slot. With four reads
    // a cycle port p is column p.
    logic [1:0][RFE_READS-1:0][1:0] port_col;
    lane_sel_t [LANES-1:0]           lane;
  } lane_map_t;

  // ---------------------------------------------------------------------------
  // Issue: row issue to crossbar, aligned with the data macro address edge
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                valid;     // an issue slot (or acknowledgement) goes this cycle
    logic                ack;
    logic [1:0]          map_idx;
    logic                slot;      // 0 first, 1 second issue slot of the row
    logic                last_slot; // the row is complete after this slot
    logic                parity;    // tile_y[0]: south (1) or north (0) bank row
    logic [SB_W-1:0]     sb;
  } issue_t;

endpackage
