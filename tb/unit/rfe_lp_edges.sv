// -----------------------------------------------------------------------------
// rfe_lp_edges.sv : data macro clock edge counter of a bank
// -----------------------------------------------------------------------------

// Bound into every rfe_dbank of the low-power revision for the edge count of
// the workload. Every edge of core_clk is counted, reset included, as the
// power analysis sees them.
module rfe_lp_edges (
  input logic clk,
  input logic mem_clk,
  input logic mem_ce
);

  longint unsigned clock_edges = 0;
  longint unsigned gated_edges = 0;
  longint unsigned ce_edges    = 0;

  always @(posedge clk) begin
    clock_edges <= clock_edges + 1;
    if (mem_ce === 1'b1) begin
      ce_edges <= ce_edges + 1;
    end
  end

  always @(posedge mem_clk) begin
    gated_edges <= gated_edges + 1;
  end

  final begin
    $display("EDGES %m clock %0d gated %0d ce %0d", clock_edges, gated_edges, ce_edges);
  end

endmodule

bind rfe_dbank rfe_lp_edges u_edges (
  .clk     (clk),
  .mem_clk (mem_clk),
  .mem_ce  (mem_ce)
);
