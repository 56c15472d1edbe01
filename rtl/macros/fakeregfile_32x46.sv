// -----------------------------------------------------------------------------
// fakeregfile_32x46.sv : behavioural model of the 32x46 tag macro
// -----------------------------------------------------------------------------

// Pins follow the kit's LEF. The read is registered on rclk. A read of an
// address that is written on the same edge returns X in the written bits and
// the stored value in the others; an edge without ren_in returns X. A result
// used when it is not valid then shows in a four-state simulation. The write
// honours wmask_in bit by bit.
module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  logic [45:0] mem [0:31];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (!ren_in) begin
      rdata_out <= 'x;
    end else if (wen_in && (raddr_in == waddr_in)) begin
      rdata_out <= (mem[raddr_in] & ~wmask_in) | ({46{1'bx}} & wmask_in);
    end else begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
