// Carry-save adder row

module ppu_compressor_3to2 #(
  parameter int WIDTH = 44
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] low_a;
  logic [WIDTH-2:0] low_b;
  logic [WIDTH-2:0] low_c;

  assign sum = in_a ^ in_b ^ in_c;

  // Drop the carry out of the top bit, so the pair is exact modulo 2^WIDTH
  assign low_a = in_a[WIDTH-2:0];
  assign low_b = in_b[WIDTH-2:0];
  assign low_c = in_c[WIDTH-2:0];
  assign carry = {(low_a & low_b) | (low_a & low_c) | (low_b & low_c), 1'b0};

endmodule
