// -----------------------------------------------------------------------------
// fakeram7_256x32.sv : behavioural model of the 256x32 data macro
// -----------------------------------------------------------------------------

// Pins follow the kit's LEF. One shared port: a write replaces the word (the
// kit's model ORs it in). The output is X after an edge without ce_in and after
// a write, so that a result used when it is not valid shows in a four-state
// simulation.
module fakeram7_256x32 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
