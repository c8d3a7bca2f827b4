// Radix-4 Booth partial products

module ppu_booth_partial_products #(
  parameter int MULTIPLICAND_WIDTH = 17,
  parameter int MULTIPLIER_WIDTH = 12,
  parameter int WIDTH = 44
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]               multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]                 multiplier,
  output logic [(MULTIPLIER_WIDTH+1)/2:0][WIDTH-1:0]  rows
);

  localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2;
  localparam int EXTENDED_WIDTH = 2 * DIGITS;
  localparam int ROW_BITS = MULTIPLICAND_WIDTH + 2;

  logic [EXTENDED_WIDTH:0] window;
  logic [ROW_BITS-1:0]     single;
  logic [ROW_BITS-1:0]     double;

  // Extend the multiplier to whole digits, with a zero below bit 0
  assign window = {EXTENDED_WIDTH'($signed(multiplier)), 1'b0};

  // Form one and two times the multiplicand
  assign single = ROW_BITS'($signed(multiplicand));
  assign double = {single[ROW_BITS-2:0], 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : digits
    logic                one;
    logic                two;
    logic                negative;
    logic [ROW_BITS-1:0] magnitude;
    logic [ROW_BITS-1:0] selected;
    logic [ROW_BITS-1:0] row;

    // Recode the digit
    assign one = window[2*k+1] ^ window[2*k];
    assign two = (window[2*k+2] & ~window[2*k+1] & ~window[2*k]) | (~window[2*k+2] & window[2*k+1] & window[2*k]);
    assign negative = window[2*k+2];

    // Select and complement the multiple
    assign magnitude = ({ROW_BITS{one}} & single) | ({ROW_BITS{two}} & double);
    assign selected = magnitude ^ {ROW_BITS{negative}};

    // Invert the sign bit, which biases the row by +2^(ROW_BITS-1) at its own weight.
    // The user subtracts that bias, summed over all rows, as one constant.
    assign row = {~selected[ROW_BITS-1], selected[ROW_BITS-2:0]};

    // Place the previous digit's negation bit in the two free columns below the row
    if (k == 0) begin : lowest
      assign rows[k] = WIDTH'(row) << (2 * k);
    end else begin : upper
      assign rows[k] = (WIDTH'(row) << (2 * k)) | (WIDTH'(window[2*k]) << (2 * k - 2));
    end
  end

  // Top digit's negation bit
  assign rows[DIGITS] = WIDTH'(window[EXTENDED_WIDTH]) << (EXTENDED_WIDTH - 2);

endmodule
