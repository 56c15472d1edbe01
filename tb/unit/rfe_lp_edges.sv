// -----------------------------------------------------------------------------
// rfe_lp_edges.sv : data macro clock edge counter of a bank
// -----------------------------------------------------------------------------

// Bound into every rfe_dbank of the low-power revision for the edge count of
// the workload. Every edge of core_clk is counted, reset included, as the
// power analysis sees them, and every edge with ce high that the macros'
// gated clock did not pass is counted as missed.
module rfe_lp_edges (
  input logic clk,
  input logic mem_clk,
  input logic mem_ce
);

  longint unsigned clock_edges = 0;
  longint unsigned gated_edges = 0;
  longint unsigned ce_edges    = 0;
  longint unsigned missed      = 0;
  longint          last_gated  = -1;
  logic            ce_at_edge  = 1'b0;

  always @(posedge clk) begin
    clock_edges <= clock_edges + 1;
    ce_at_edge  <= mem_ce === 1'b1;
    if (mem_ce === 1'b1) begin
      ce_edges <= ce_edges + 1;
    end
  end

  always @(posedge mem_clk) begin
    gated_edges <= gated_edges + 1;
    last_gated  <= longint'(clock_edges);
  end

  // An edge with ce high that the macros did not see
  always @(negedge clk) begin
    if (ce_at_edge && last_gated != longint'(clock_edges) - 1) begin
      missed <= missed + 1;
    end
  end

  final begin
    $display("EDGES %m clock %0d gated %0d ce %0d missed %0d", clock_edges, gated_edges, ce_edges, missed);
  end

endmodule

bind rfe_dbank rfe_lp_edges u_edges (
  .clk     (clk),
  .mem_clk (mem_clk),
  .mem_ce  (mem_ce)
);
