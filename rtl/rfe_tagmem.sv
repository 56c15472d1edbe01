// -----------------------------------------------------------------------------
// rfe_tagmem.sv : tag bank macro wrapper, two ways per set
// -----------------------------------------------------------------------------

module rfe_tagmem
  import rfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,

  // read port: both ways of one set; rgate is a superset of ren that
  // settles early in the cycle and opens the read clock
  input  logic                      rgate,
  input  logic                      ren,
  input  logic [SET_W-1:0]          raddr,
  output logic [WAYS-1:0][TAG_WAY_W-1:0] rword,

  // write port: one way of one set; wgate is a superset of wen that
  // settles early in the cycle and opens the write clock
  input  logic                      wgate,
  input  logic                      wen,
  input  logic [SET_W-1:0]          waddr,
  input  logic                      wway,
  input  logic [TAG_W-1:0]          wtag
);

  localparam int WORD_W = WAYS * TAG_WAY_W;

  logic [WORD_W-1:0] rdata;
  logic [WORD_W-1:0] wdata;
  logic [WORD_W-1:0] wmask;

  // way w at [23w+22:23w], tag in its low bits, spare bits written as zero
  always_comb begin
    wdata = '0;
    wmask = '0;
    for (int w = 0; w < WAYS; w++) begin
      wdata[w*TAG_WAY_W +: TAG_WAY_W] = TAG_WAY_W'(wtag);
      if (wway == w[0]) begin
        wmask[w*TAG_WAY_W +: TAG_WAY_W] = '1;
      end
    end
  end

  assign rword = rdata;

  // Each clock pin is charged for every edge by the macro's Liberty view, so
  // the read clock runs only with rgate and the write clock only with wgate.
  // ren and wen end in the tracker's late stall, too late for a gate's
  // enable check; the macro still takes them on its own pins. scan_en opens
  // both gates in shift.
  logic rclk;
  logic wclk;

  rfe_icg u_icg_read (
    .clk     (clk),
    .en      (rgate),
    .scan_en (scan_en),
    .gclk    (rclk)
  );

  rfe_icg u_icg_write (
    .clk     (clk),
    .en      (wgate),
    .scan_en (scan_en),
    .gclk    (wclk)
  );

  fakeregfile_32x46 u_macro (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  // every access has its clock
  a_read_gated: assert property (@(posedge clk) ren |-> rgate);
  a_write_gated: assert property (@(posedge clk) wen |-> wgate);

  // one way written per cycle
  a_one_way: assert property (@(posedge clk)
    wen |-> (wmask == {{TAG_WAY_W{1'b0}}, {TAG_WAY_W{1'b1}}}) ||
            (wmask == {{TAG_WAY_W{1'b1}}, {TAG_WAY_W{1'b0}}}));

endmodule
