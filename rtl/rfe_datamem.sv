// -----------------------------------------------------------------------------
// rfe_datamem.sv : data bank memory, 256 tile lines of 160 bits
// -----------------------------------------------------------------------------

module rfe_datamem
  import rfe_pkg::*;
(
  // clock
  input  logic               clk,

  // shared read/write port
  input  logic               ce,
  input  logic               we,
  input  logic [DADDR_W-1:0] addr,
  input  logic [LINE_W-1:0]  wdata,
  output logic [LINE_W-1:0]  rdata
);

  // width of the 256x128 macro; the 256x32 macro takes the rest
  localparam int LOW_W = 128;

  // bits 127:0
  fakeram_256x128 u_low (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[LOW_W-1:0]),
    .rd_out  (rdata[LOW_W-1:0])
  );

  // bits 159:128
  fakeram7_256x32 u_high (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[LINE_W-1:LOW_W]),
    .rd_out  (rdata[LINE_W-1:LOW_W])
  );

endmodule
