// Clock gate

module ppu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_n,
  output logic gated_clk);

  logic gate_open;

  // Keep the gate open during reset so that gated registers clear
  assign gate_open = enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .GATE (gate_open),
    .SCE  (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk));

endmodule
