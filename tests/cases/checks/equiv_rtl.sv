// Equivalence case, reference

module ppu (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       data,
  output logic       result,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out);

  always_ff @(posedge clk)
    result <= data & rst_n;

  assign scan_out = 8'd0;

endmodule
