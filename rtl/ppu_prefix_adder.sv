// Parallel-prefix adder

module ppu_prefix_adder #(
  parameter int WIDTH = 44
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]           half_sum;

  // Bit generate and propagate
  assign half_sum = in_a ^ in_b;
  assign group_generate[0] = in_a & in_b;
  assign group_propagate[0] = half_sum;

  // Combine blocks of 2^level bits, Sklansky style
  for (genvar level = 0; level < LEVELS; level++) begin : levels
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : bits
      if (((bit_index >> level) & 1) == 1) begin : combine
        localparam int SOURCE = ((bit_index >> level) << level) - 1;
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index] | (group_propagate[level][bit_index] & group_generate[level][SOURCE]);
        if (level < LEVELS - 1) begin : span
          assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index] & group_propagate[level][SOURCE];
        end
      end else begin : pass
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index];
        if (level < LEVELS - 1) begin : span
          assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
        end
      end
    end
  end

  // Add the carry into each bit; the carry out of the top bit is dropped
  assign sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
