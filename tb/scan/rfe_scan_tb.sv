// -----------------------------------------------------------------------------
// rfe_scan_tb.sv : scan chain flush test of the gate netlist
// -----------------------------------------------------------------------------

// Each chain takes its own pseudo-random bit sequence on scan_in with
// scan_en high, in shift mode. Once the chain is full, scan_out must repeat
// scan_in a fixed number of edges later, one edge per flop. Every link is
// QN to SI, so a chain of N flops inverts when N is odd. The chain lengths
// must add up to the netlist's scan flops (+flops=N), so that no flop is left
// out.
// Plusargs: +flops=N (required), +max_length=N (longest chain searched).
module rfe_scan_tb;
  import rfe_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // shift mode: 100 MHz
  localparam real PERIOD_NS = 10.0;

  // Edges compared after the longest chain is full; a random sequence of this
  // length matches only its own delay.
  localparam int WINDOW = 1024;

  // ---------------------------------------------------------------------------
  // Netlist
  // ---------------------------------------------------------------------------

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b1;
  logic                   cmd_valid = 1'b0;
  logic                   cmd_ready;
  logic [CMD_W-1:0]       cmd_data = '0;
  logic                   row_valid;
  logic                   row_ready = 1'b0;
  logic [ROW_W-1:0]       row_data;
  logic [SB_W-1:0]        row_sb;
  logic                   fill_valid = 1'b0;
  logic                   fill_ready;
  logic [TRK_W-1:0]       fill_id = '0;
  logic [1:0]             fill_beat = '0;
  logic [LINE_W-1:0]      fill_data = '0;
  logic                   miss_valid;
  logic                   miss_ready = 1'b0;
  logic [MISS_W-1:0]      miss_data;
  logic                   scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rfe dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_data   (row_data),
    .row_sb     (row_sb),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_id    (fill_id),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_data  (miss_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  int          errors = 0;
  int          flops_expected = -1;
  int          max_length = 4096;
  int          edges;
  logic [31:0] state [SCAN_CHAINS];

  // bit sent before edge k, and scan_out after edge k
  logic        sent [SCAN_CHAINS][];
  logic        seen [SCAN_CHAINS][];

  function automatic logic next_bit(input int chain);
    logic [31:0] x;
    x = state[chain];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state[chain] = x;
    return x[31];
  endfunction

  function automatic string polarity_text(input logic inverted);
    string text;
    text = inverted ? "inverted" : "not inverted";
    return text;
  endfunction

  task automatic fail(input string msg);
    errors++;
    $display("FAIL %s", msg);
  endtask

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  initial begin
    int total;

    void'($value$plusargs("flops=%d", flops_expected));
    void'($value$plusargs("max_length=%d", max_length));
    edges = max_length + WINDOW;
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      state[c] = 32'h1234_5678 + 32'h9e37_79b9 * (c + 1);
      sent[c]  = new[edges];
      seen[c]  = new[edges];
    end

    // scan_in changes and scan_out is sampled at the falling edge, half a
    // period away from the edge that shifts
    for (int k = 0; k < edges; k++) begin
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        sent[c][k] = next_bit(c);
        scan_in[c] = sent[c][k];
      end
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        seen[c][k] = scan_out[c];
      end
    end

    // After edge k the last of N flops drives sent[k - N + 1], inverted once
    // per flop.
    total = 0;
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      int   length;
      logic inverted;
      int   ones;
      length = 0;
      for (int delay = 0; (delay < max_length) && (length == 0); delay++) begin
        for (int polarity = 0; (polarity < 2) && (length == 0); polarity++) begin
          logic match;
          match = 1'b1;
          for (int k = max_length; (k < edges) && match; k++) begin
            match = seen[c][k] === (sent[c][k - delay] ^ 1'(polarity));
          end
          if (match) begin
            length   = delay + 1;
            inverted = 1'(polarity);
          end
        end
      end

      if (length == 0) begin
        ones = 0;
        for (int k = max_length; k < edges; k++) begin
          ones += (seen[c][k] === 1'b1) ? 1 : 0;
        end
        fail($sformatf("chain %0d: scan_out at shift edges %0d to %0d repeats scan_in after no chain of 1 to %0d flops (%0d of %0d bits high)",
                       c, max_length, edges - 1, max_length, ones, WINDOW));
      end else begin
        $display("chain %0d: %0d flops, scan_out %s", c, length, polarity_text(inverted));
        if (inverted != 1'(length % 2)) begin
          fail($sformatf("chain %0d: %0d flops give scan_out %s, expected %s from one inversion per flop",
                         c, length, polarity_text(inverted), polarity_text(1'(length % 2))));
        end
        total += length;
      end
    end

    if (flops_expected < 0) begin
      fail("+flops=N, the netlist's scan flop count, not given");
    end else if (total != flops_expected) begin
      fail($sformatf("chains hold %0d flops, the netlist has %0d scan flops", total, flops_expected));
    end else begin
      $display("chains hold %0d flops, all %0d scan flops of the netlist", total, flops_expected);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
