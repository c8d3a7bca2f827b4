// Carry-save reduction tree

module ppu_compressor_tree #(
  parameter int ROWS = 7,
  parameter int WIDTH = 44
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int SPARES = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + SPARES;

  if (ROWS == 1) begin : single

    assign sum = rows[0];
    assign carry = '0;

  end else if (ROWS == 2) begin : done

    assign sum = rows[0];
    assign carry = rows[1];

  end else begin : level

    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // Compress rows in groups of three
    for (genvar group = 0; group < GROUPS; group++) begin : groups
      ppu_compressor_3to2 #(
        .WIDTH(WIDTH)
      ) compressor (
        .in_a(rows[3*group]),
        .in_b(rows[3*group+1]),
        .in_c(rows[3*group+2]),
        .sum(next_rows[2*group]),
        .carry(next_rows[2*group+1])
      );
    end

    // Pass the remaining rows to the next level
    for (genvar spare = 0; spare < SPARES; spare++) begin : spares
      assign next_rows[2*GROUPS+spare] = rows[3*GROUPS+spare];
    end

    ppu_compressor_tree #(
      .ROWS(NEXT_ROWS),
      .WIDTH(WIDTH)
    ) next_level (
      .rows(next_rows),
      .sum(sum),
      .carry(carry)
    );

  end

endmodule
