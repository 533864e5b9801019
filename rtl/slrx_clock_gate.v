module slrx_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  reg enable_latched;

  // transparent while clk is low
  /* verilator lint_off LATCH */
  always @(*) begin
    if (!clk) begin
      enable_latched = enable || test_enable;
    end
  end
  /* verilator lint_on LATCH */

  assign gated_clk = clk && enable_latched;

endmodule
