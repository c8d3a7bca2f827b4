// Rounded and saturated product

module ppu_multiply_round #(
  parameter int MULTIPLICAND_WIDTH = 24,
  parameter int MULTIPLIER_WIDTH = 18,
  parameter int ADDEND_WIDTH = 18,
  parameter int ADDEND_SHIFT = 23,
  parameter int ROUND_SHIFT = 23,
  parameter int RESULT_WIDTH = 18,
  parameter int WIDTH = 44
) (
  input  logic                          product_clk,
  input  logic                          result_clk,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [ADDEND_WIDTH-1:0]       addend,
  input  logic                          saturated_in,
  output logic [RESULT_WIDTH-1:0]       result,
  output logic                          saturated
);

  localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 3;

  // Remove the Booth sign biases and add half of the rounding step in one constant row
  localparam longint ROW_WEIGHTS = ((longint'(1) << (2 * DIGITS)) - 1) / 3;
  localparam longint SIGN_BIAS = ROW_WEIGHTS * (longint'(1) << (MULTIPLICAND_WIDTH + 1));
  localparam longint ROUND_HALF = longint'(1) << (ROUND_SHIFT - 1);
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(ROUND_HALF - SIGN_BIAS);

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           product_sum_next;
  logic [WIDTH-1:0]           product_carry_next;
  logic [WIDTH-1:0]           product_sum;
  logic [WIDTH-1:0]           product_carry;
  logic                       product_saturated;

  ppu_booth_partial_products #(
    .MULTIPLICAND_WIDTH(MULTIPLICAND_WIDTH),
    .MULTIPLIER_WIDTH(MULTIPLIER_WIDTH),
    .WIDTH(WIDTH)
  ) booth (
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .rows(rows[DIGITS:0])
  );

  assign rows[DIGITS+1] = WIDTH'($signed(addend)) << ADDEND_SHIFT;
  assign rows[DIGITS+2] = CORRECTION;

  // Stage 1: product, addend and rounding in carry-save form
  ppu_compressor_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) tree (
    .rows(rows),
    .sum(product_sum_next),
    .carry(product_carry_next)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
    product_saturated <= saturated_in;
  end

  // Stage 2: resolve, shift and saturate
  logic [WIDTH-1:0]        total;
  logic signed [WIDTH-1:0] shifted;
  logic                    overflow;

  ppu_prefix_adder #(
    .WIDTH(WIDTH)
  ) resolve (
    .in_a(product_sum),
    .in_b(product_carry),
    .sum(total)
  );

  assign shifted = $signed(total) >>> ROUND_SHIFT;
  assign overflow = shifted[WIDTH-1:RESULT_WIDTH-1] != {(WIDTH - RESULT_WIDTH + 1){shifted[RESULT_WIDTH-1]}};

  always_ff @(posedge result_clk) begin
    result <= overflow ? {shifted[WIDTH-1], {(RESULT_WIDTH - 1){~shifted[WIDTH-1]}}} : shifted[RESULT_WIDTH-1:0];
    saturated <= product_saturated | overflow;
  end

endmodule
