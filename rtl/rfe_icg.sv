// -----------------------------------------------------------------------------
// rfe_icg.sv : clock gate of an enabled register group
// -----------------------------------------------------------------------------

module rfe_icg (
  // clock in
  input  logic clk,

  // enables
  input  logic en,
  input  logic scan_en,

  // gated clock out
  output logic gclk
);

  // The kit cell is instantiated, not inferred: synthesis maps a latch and an
  // AND gate written here to two plain cells. Simulation needs a model of the
  // cell beside the RTL.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
