// Latch-based clock gate with test enable, built on the kit's gate cell.
module abe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic test_mode,
  output logic clk_gated
);

  // Gates stay open during shift and in test mode so that scan reaches every register behind them.
  logic test_enable;

  assign test_enable = scan_en | test_mode;

  sg13g2_slgcp_1 u_gate (
    .GCLK (clk_gated),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
