// -----------------------------------------------------------------------------
// rfe_cmd.sv : command front end and footprint
// -----------------------------------------------------------------------------

module rfe_cmd
  import rfe_pkg::*;
(
  // clock, reset and scan
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_port_n,
  input  logic               scan_en,

  // command in
  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic [CMD_W-1:0]   cmd_data,

  // engine state and cache control
  input  logic               engine_idle,
  output logic               inval,

  // footprint out
  output logic               fp_valid,
  input  logic               fp_ready,
  output fp_t                fp
);

  // Sums of a position, a motion vector and a margin, before clamping, need
  // one bit more than a coordinate.
  localparam int WIDE_W = COORD_W + 1;

  typedef logic signed [WIDE_W-1:0] wide_t;

  // Subpicture edges in units of 8 luma samples; the ends are exclusive
  localparam int END8_W = DIM8_W + 1;

  typedef struct packed {
    logic                enable;
    logic [DIM8_W-1:0]   wrap8;
    logic [DIM8_W-1:0]   height8;
    logic [DIM8_W-1:0]   width8;
  } desc_t;

  typedef struct packed {
    logic [DIM8_W-1:0]   left8;
    logic [DIM8_W-1:0]   top8;
    logic [END8_W-1:0]   right_end8;
    logic [END8_W-1:0]   bottom_end8;
  } subpic_t;

  // Fields of the input register: the opcode, the identifier and the low
  // payload bits that every format uses. Reserved bits are not stored.
  localparam int PAYLOAD_W = 66;

  typedef struct packed {
    logic [3:0]           op;
    logic [7:0]           id;
    logic [PAYLOAD_W-1:0] payload;
  } in_t;

  // E1 register: decoded command, selected descriptor and subpicture
  typedef struct packed {
    logic                ack;
    logic [2:0]          op;
    logic [7:0]          id;
    logic                slot_en;
    logic [2:0]          slot;
    logic                comp;
    wide_t               x_first;
    wide_t               x_last;
    coord_t              y_first;
    logic [NCOL_W-1:0]   ncols;
    logic [ROWIDX_W-1:0] nrows;
    logic                found;
    subpic_t             subpic;
    coord_t              pic_right;
    coord_t              pic_bottom;
    logic                wrap_ok;
    coord_t              wrap_off;
    coord_t              wrap_last;
    coord_t              wrap_gap;
  } e1_t;

  // ---------------------------------------------------------------------------
  // Input register (E0)
  // ---------------------------------------------------------------------------

  logic  in_valid;
  in_t   in_q;
  logic  in_go;
  logic  in_leaving;

  assign in_leaving = ~in_valid | in_go;

  // Ready is raised only for a cycle in which the input register is empty,
  // so a word is captured whenever ready is high: cmd_valid and cmd_data
  // pass one gate before their flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (cmd_ready) begin
      in_valid <= cmd_valid;
    end else if (in_go) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_ready) begin
      in_q.op      <= cmd_data[127:124];
      in_q.id      <= cmd_data[111:104];
      in_q.payload <= cmd_data[PAYLOAD_W-1:0];
    end
  end

  // Low after every edge that samples the port reset low and after the first
  // edge that samples it high (rst is still set then).
  always_ff @(posedge clk) begin
    cmd_ready <= rst_port_n & ~rst & (cmd_ready ? ~cmd_valid : in_leaving);
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  mc_cmd_t     in_mc;
  desc_pkt_t   in_desc_pkt;
  subpic_pkt_t in_subpic_pkt;
  logic        in_is_pkt;

  assign in_mc         = mc_cmd_t'({in_q.op, 12'd0, in_q.id, 38'd0, in_q.payload});
  assign in_desc_pkt   = desc_pkt_t'({in_q.op, 12'd0, in_q.id, 38'd0, in_q.payload});
  assign in_subpic_pkt = subpic_pkt_t'({in_q.op, 12'd0, in_q.id, 38'd0, in_q.payload});
  assign in_is_pkt     = in_q.op != OP_MC;

  // ---------------------------------------------------------------------------
  // Configuration packets
  // ---------------------------------------------------------------------------

  // A packet waits in the input register until every earlier command and
  // acknowledgement has left the front end and the engine is idle; it then
  // loads its flops and its acknowledgement moves on to E1.
  logic e1_valid;
  logic pkt_go;
  logic desc_load;
  logic subpic_load;

  assign pkt_go      = in_valid & in_is_pkt & ~e1_valid & ~fp_valid & engine_idle;
  assign desc_load   = pkt_go & (in_q.op == OP_DESC);
  assign subpic_load = pkt_go & (in_q.op == OP_SUBPIC);

  // descriptors
  desc_t [REF_SLOTS-1:0] desc_q;
  desc_t                 desc_new;

  assign desc_new.enable  = in_desc_pkt.enable;
  assign desc_new.wrap8   = in_desc_pkt.wrap8;
  assign desc_new.height8 = in_desc_pkt.height8;
  assign desc_new.width8  = in_desc_pkt.width8;

  for (genvar s = 0; s < REF_SLOTS; s++) begin : g_desc
    logic  desc_en;
    logic  desc_clk;
    desc_t desc_entry;

    // The gate also opens in reset, which clears the descriptor.
    assign desc_en = rst | (desc_load & (in_desc_pkt.slot == 3'(s)));

    rfe_icg u_icg (
      .clk     (clk),
      .en      (desc_en),
      .scan_en (scan_en),
      .gclk    (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      if (rst) begin
        desc_entry <= '0;
      end else begin
        desc_entry <= desc_new;
      end
    end

    assign desc_q[s] = desc_entry;
  end

  // subpictures
  subpic_t [SUBPICS-1:0] subpic_q;
  subpic_t               subpic_new;
  logic [4:0]            subpic_count;

  assign subpic_new.left8       = in_subpic_pkt.left8;
  assign subpic_new.top8        = in_subpic_pkt.top8;
  assign subpic_new.right_end8  = END8_W'(in_subpic_pkt.left8) + END8_W'(in_subpic_pkt.width8);
  assign subpic_new.bottom_end8 = END8_W'(in_subpic_pkt.top8) + END8_W'(in_subpic_pkt.height8);

  // Entries are datapath: the layout size alone says which are in use.
  for (genvar e = 0; e < SUBPICS; e++) begin : g_subpic
    logic    subpic_en;
    logic    subpic_clk;
    subpic_t subpic_entry;

    assign subpic_en = subpic_load & ~rst & (in_subpic_pkt.index == 4'(e));

    rfe_icg u_icg (
      .clk     (clk),
      .en      (subpic_en),
      .scan_en (scan_en),
      .gclk    (subpic_clk)
    );

    always_ff @(posedge subpic_clk) begin
      subpic_entry <= subpic_new;
    end

    assign subpic_q[e] = subpic_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      subpic_count <= '0;
    end else if (subpic_load) begin
      subpic_count <= (in_subpic_pkt.count > 5'(SUBPICS)) ? 5'(SUBPICS) : in_subpic_pkt.count;
    end
  end

  // cache invalidation pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      inval <= 1'b0;
    end else begin
      inval <= desc_load;
    end
  end

  // ---------------------------------------------------------------------------
  // E1: descriptor select and subpicture search
  // ---------------------------------------------------------------------------

  desc_t          sel_desc;
  logic           comp;
  logic [2:0]     comp_shift;
  wide_t          position_x;
  wide_t          position_y;

  assign sel_desc   = desc_q[in_mc.slot];
  assign comp       = in_mc.comp;
  assign comp_shift = comp ? 3'd2 : 3'd3;

  assign position_x = wide_t'({1'b0, in_mc.blk_x}) + wide_t'($signed(in_mc.mv_x));
  assign position_y = wide_t'({1'b0, in_mc.blk_y}) + wide_t'($signed(in_mc.mv_y));

  // footprint size and margins (luma 3 and 4, chroma 1 and 2)
  logic [3:0]          block_w_m1;
  logic [3:0]          block_h_m1;
  logic [NCOL_W-1:0]   ncols;
  logic [ROWIDX_W-1:0] nrows;
  wide_t               x_first;
  wide_t               x_last;
  wide_t               y_first;

  assign block_w_m1 = comp ? {1'b0, in_mc.w_m1[2:0]} : in_mc.w_m1;
  assign block_h_m1 = comp ? {1'b0, in_mc.h_m1[2:0]} : in_mc.h_m1;
  assign ncols      = NCOL_W'(block_w_m1) + (comp ? NCOL_W'(4) : NCOL_W'(8));
  assign nrows      = ROWIDX_W'(block_h_m1) + (comp ? ROWIDX_W'(4) : ROWIDX_W'(8));

  assign x_first = position_x - (comp ? wide_t'(1) : wide_t'(3));
  assign x_last  = position_x + wide_t'(block_w_m1) + (comp ? wide_t'(2) : wide_t'(4));
  assign y_first = position_y - (comp ? wide_t'(1) : wide_t'(3));

  // Search in units of 8 luma samples: a chroma position counts twice.
  logic [END8_W-1:0]  block_x8;
  logic [END8_W-1:0]  block_y8;
  logic [SUBPICS-1:0] hit;
  logic               found;
  subpic_t            found_subpic;

  assign block_x8 = comp ? in_mc.blk_x[POS_W-1:2] : END8_W'(in_mc.blk_x[POS_W-1:3]);
  assign block_y8 = comp ? in_mc.blk_y[POS_W-1:2] : END8_W'(in_mc.blk_y[POS_W-1:3]);

  for (genvar e = 0; e < SUBPICS; e++) begin : g_search
    assign hit[e] = (5'(e) < subpic_count)
                     & (block_x8 >= END8_W'(subpic_q[e].left8))
                     & (block_x8 <  subpic_q[e].right_end8)
                     & (block_y8 >= END8_W'(subpic_q[e].top8))
                     & (block_y8 <  subpic_q[e].bottom_end8);
  end

  // first entry in order
  always_comb begin
    found        = 1'b0;
    found_subpic = subpic_q[0];
    for (int e = SUBPICS - 1; e >= 0; e--) begin
      if (hit[e]) begin
        found        = 1'b1;
        found_subpic = subpic_q[e];
      end
    end
  end

  // picture in component units
  coord_t pic_width;
  coord_t pic_height;
  coord_t wrap_off;

  assign pic_width  = coord_t'(sel_desc.width8) << comp_shift;
  assign pic_height = coord_t'(sel_desc.height8) << comp_shift;
  assign wrap_off   = coord_t'(sel_desc.wrap8) << comp_shift;

  // E1 register
  e1_t  e1_q;
  e1_t  e1_new;
  logic e1_go;
  logic fp_free;

  always_comb begin
    e1_new.ack        = in_is_pkt;
    e1_new.op         = in_q.op[2:0];
    e1_new.id         = in_q.id;
    e1_new.slot_en    = sel_desc.enable;
    e1_new.slot       = in_mc.slot;
    e1_new.comp       = comp;
    e1_new.x_first    = x_first;
    e1_new.x_last     = x_last;
    e1_new.y_first    = coord_t'(y_first);
    e1_new.ncols      = ncols;
    e1_new.nrows      = nrows;
    e1_new.found      = found;
    e1_new.subpic     = found_subpic;
    e1_new.pic_right  = pic_width - coord_t'(1);
    e1_new.pic_bottom = pic_height - coord_t'(1);
    e1_new.wrap_ok    = (sel_desc.wrap8 >= DIM8_W'(4)) & (sel_desc.wrap8 <= sel_desc.width8);
    e1_new.wrap_off   = wrap_off;
    e1_new.wrap_last  = wrap_off - coord_t'(1);
    e1_new.wrap_gap   = pic_width - wrap_off;
  end

  assign fp_free = ~fp_valid | fp_ready;
  assign e1_go   = e1_valid & fp_free;
  assign in_go   = in_valid & (in_is_pkt ? pkt_go : (~e1_valid | e1_go));

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
    end else if (in_go) begin
      e1_valid <= 1'b1;
    end else if (e1_go) begin
      e1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_go) begin
      e1_q <= e1_new;
    end
  end

  // ---------------------------------------------------------------------------
  // E2: footprint bounds and pieces
  // ---------------------------------------------------------------------------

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

  // bounds: the subpicture found, else the picture
  coord_t bound_left;
  coord_t bound_right;
  coord_t bound_top;
  coord_t bound_bottom;
  logic   wrap;
  logic [2:0] e1_shift;

  assign e1_shift = e1_q.comp ? 3'd2 : 3'd3;

  always_comb begin
    if (e1_q.found) begin
      bound_left   = coord_t'(e1_q.subpic.left8) << e1_shift;
      bound_right  = (coord_t'(e1_q.subpic.right_end8) << e1_shift) - coord_t'(1);
      bound_top    = coord_t'(e1_q.subpic.top8) << e1_shift;
      bound_bottom = (coord_t'(e1_q.subpic.bottom_end8) << e1_shift) - coord_t'(1);
    end else begin
      bound_left   = '0;
      bound_right  = e1_q.pic_right;
      bound_top    = '0;
      bound_bottom = e1_q.pic_bottom;
    end
  end

  assign wrap = e1_q.wrap_ok & ~e1_q.found;

  // Pieces. A wrapping footprint crosses at most one picture edge, because a
  // wrapping picture is at least 32 samples or 16 pairs wide and a footprint
  // at most 23 columns.
  wide_t first_plus;
  wide_t first_minus;
  wide_t last_plus;
  wide_t last_minus;
  logic  first_below;
  logic  last_below;
  logic  first_above;
  logic  last_above;

  assign first_plus  = e1_q.x_first + wide_t'(e1_q.wrap_off);
  assign first_minus = e1_q.x_first - wide_t'(e1_q.wrap_off);
  assign last_plus   = e1_q.x_last + wide_t'(e1_q.wrap_off);
  assign last_minus  = e1_q.x_last - wide_t'(e1_q.wrap_off);
  assign first_below = e1_q.x_first < 0;
  assign last_below  = e1_q.x_last < 0;
  assign first_above = e1_q.x_first > wide_t'(e1_q.pic_right);
  assign last_above  = e1_q.x_last > wide_t'(e1_q.pic_right);

  // Every candidate end of a piece is clamped beside the wrap test, and the
  // test only selects among the clamped values: a clamp after the selection
  // would put two comparisons in series on this path.
  coord_t clamped_first;
  coord_t clamped_first_plus;
  coord_t clamped_first_minus;
  coord_t clamped_last;
  coord_t clamped_last_plus;
  coord_t clamped_last_minus;
  coord_t clamped_wrap_last;
  coord_t clamped_wrap_gap;

  assign clamped_first       = clamp(e1_q.x_first, bound_left, bound_right);
  assign clamped_first_plus  = clamp(first_plus, bound_left, bound_right);
  assign clamped_first_minus = clamp(first_minus, bound_left, bound_right);
  assign clamped_last        = clamp(e1_q.x_last, bound_left, bound_right);
  assign clamped_last_plus   = clamp(last_plus, bound_left, bound_right);
  assign clamped_last_minus  = clamp(last_minus, bound_left, bound_right);
  assign clamped_wrap_last   = clamp(wide_t'(e1_q.wrap_last), bound_left, bound_right);
  assign clamped_wrap_gap    = clamp(wide_t'(e1_q.wrap_gap), bound_left, bound_right);

  logic [NCOL_W-1:0] piece0_cols;
  wide_t             piece0_base;
  wide_t             piece1_base;
  logic              piece1;
  coord_t            piece0_first;
  coord_t            piece0_last;
  coord_t            piece1_first;
  coord_t            piece1_last;

  always_comb begin
    piece0_cols  = e1_q.ncols;
    piece0_base  = e1_q.x_first;
    piece1_base  = e1_q.x_first;
    piece1       = 1'b0;
    piece0_first = clamped_first;
    piece0_last  = clamped_last;
    piece1_first = clamped_first;
    piece1_last  = clamped_last;
    if (wrap) begin
      if (last_below) begin
        // whole footprint left of the picture
        piece0_base  = first_plus;
        piece0_first = clamped_first_plus;
        piece0_last  = clamped_last_plus;
      end else if (first_below) begin
        // left part wraps to the right edge; the right part starts at 0
        piece0_cols  = NCOL_W'(-e1_q.x_first);
        piece0_base  = first_plus;
        piece0_first = clamped_first_plus;
        piece0_last  = clamped_wrap_last;
        piece1       = 1'b1;
        piece1_first = bound_left;
      end else if (first_above) begin
        // whole footprint right of the picture
        piece0_base  = first_minus;
        piece0_first = clamped_first_minus;
        piece0_last  = clamped_last_minus;
      end else if (last_above) begin
        // right part wraps back by the offset; its first part ends at the
        // picture's last column, which is also the clamp of x_last
        piece0_cols  = NCOL_W'(wide_t'(e1_q.pic_right) + wide_t'(1) - e1_q.x_first);
        piece1       = 1'b1;
        piece1_base  = first_minus;
        piece1_first = clamped_wrap_gap;
        piece1_last  = clamped_last_minus;
      end
    end
  end

  // fp register
  fp_t fp_new;

  always_comb begin
    fp_new.ack          = e1_q.ack;
    fp_new.status       = '0;
    fp_new.op           = e1_q.op;
    fp_new.id           = e1_q.id;
    fp_new.slot_en      = e1_q.slot_en;
    fp_new.slot         = e1_q.slot;
    fp_new.comp         = e1_q.comp;
    fp_new.y0           = e1_q.y_first;
    fp_new.nrows        = e1_q.nrows;
    fp_new.top          = bound_top;
    fp_new.bottom       = bound_bottom;
    fp_new.ncols        = e1_q.ncols;
    fp_new.left         = bound_left;
    fp_new.right        = bound_right;
    fp_new.piece0_cols  = piece0_cols;
    fp_new.piece0_base  = coord_t'(piece0_base);
    fp_new.piece1_base  = coord_t'(piece1_base);
    fp_new.piece1       = piece1;
    fp_new.piece0_first = piece0_first;
    fp_new.piece0_last  = piece0_last;
    fp_new.piece1_first = piece1_first;
    fp_new.piece1_last  = piece1_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fp_valid <= 1'b0;
    end else if (e1_go) begin
      fp_valid <= 1'b1;
    end else if (fp_ready) begin
      fp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_go) begin
      fp <= fp_new;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Ready is high only while the input register is empty.
  assert property (@(posedge clk) disable iff (rst || $sampled(rst)) cmd_ready |-> ~in_valid);

  // A wrapping footprint never crosses both picture edges.
  assert property (@(posedge clk) disable iff (rst || $sampled(rst))
                   e1_valid & ~e1_q.ack & wrap |-> ~(first_below & last_above));

  // The footprint register holds until the splitter takes it.
  assert property (@(posedge clk) disable iff (rst || $sampled(rst))
                   ~rst & fp_valid & ~fp_ready |=> fp_valid & $stable(fp));

endmodule
