// Vector slice of the projection array

module ppu_vector_slice #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                step_valid,
  input  logic                step_first,
  input  logic                step_last,
  input  logic [LANES*17-1:0] step_sample,
  input  logic [LANES*12-1:0] step_weight,
  input  logic [3:0]          shift,
  output logic                coef_valid,
  output logic [31:0]         coef,
  output logic                coef_sat
);

  localparam int WIDTH = 44;
  localparam int PAIRS = LANES / 2;
  localparam int QUADS = LANES / 4;
  localparam int BOOTH_ROWS = 7;

  // Each of the six Booth rows per lane is biased by 2^18 at its own weight (4^k).
  // The correction for all lanes enters the tree once, at the full width.
  localparam longint ROW_WEIGHTS = ((4 ** 6) - 1) / 3;
  localparam longint SIGN_BIAS = longint'(LANES) * ROW_WEIGHTS * (longint'(1) << 18);
  localparam logic [WIDTH-1:0] SIGN_CORRECTION = WIDTH'(-SIGN_BIAS);

  logic multiply_clk;
  logic pair_clk;
  logic quad_clk;
  logic tree_clk;
  logic accumulate_clk;
  logic resolve_clk;
  logic coef_clk;

  logic multiply_valid;
  logic pair_valid;
  logic quad_valid;
  logic tree_valid;
  logic record_done;
  logic resolve_valid;

  logic multiply_first;
  logic pair_first;
  logic quad_first;
  logic tree_first;
  logic multiply_last;
  logic pair_last;
  logic quad_last;
  logic tree_last;

  // Step tags and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      tree_valid <= 1'b0;
      record_done <= 1'b0;
      resolve_valid <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      multiply_valid <= step_valid;
      pair_valid <= multiply_valid;
      quad_valid <= pair_valid;
      tree_valid <= quad_valid;
      record_done <= tree_valid & tree_last;
      resolve_valid <= record_done;
      coef_valid <= resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_first <= step_first;
    pair_first <= multiply_first;
    quad_first <= pair_first;
    tree_first <= quad_first;
    multiply_last <= step_last;
    pair_last <= multiply_last;
    quad_last <= pair_last;
    tree_last <= quad_last;
  end

  // Stage clock gates
  ppu_clock_gate multiply_gate (
    .clk(clk),
    .enable(step_valid),
    .test_enable(scan_en),
    .rst_n(rst_n),
    .gated_clk(multiply_clk)
  );

  ppu_clock_gate pair_gate (
    .clk(clk),
    .enable(multiply_valid),
    .test_enable(scan_en),
    .rst_n(rst_n),
    .gated_clk(pair_clk)
  );

  ppu_clock_gate quad_gate (
    .clk(clk),
    .enable(pair_valid),
    .test_enable(scan_en),
    .rst_n(rst_n),
    .gated_clk(quad_clk)
  );

  ppu_clock_gate tree_gate (
    .clk(clk),
    .enable(quad_valid),
    .test_enable(scan_en),
    .rst_n(rst_n),
    .gated_clk(tree_clk)
  );

  ppu_clock_gate accumulate_gate (
    .clk(clk),
    .enable(tree_valid),
    .test_enable(scan_en),
    .rst_n(rst_n),
    .gated_clk(accumulate_clk)
  );

  ppu_clock_gate resolve_gate (
    .clk(clk),
    .enable(record_done),
    .test_enable(scan_en),
    .rst_n(rst_n),
    .gated_clk(resolve_clk)
  );

  ppu_clock_gate coef_gate (
    .clk(clk),
    .enable(resolve_valid),
    .test_enable(scan_en),
    .rst_n(rst_n),
    .gated_clk(coef_clk)
  );

  // Stage 1: Booth multipliers, each reduced to a carry-save pair
  logic [LANES-1:0][WIDTH-1:0] lane_sum;
  logic [LANES-1:0][WIDTH-1:0] lane_carry;
  logic [LANES-1:0][WIDTH-1:0] multiply_sum;
  logic [LANES-1:0][WIDTH-1:0] multiply_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [BOOTH_ROWS-1:0][WIDTH-1:0] rows;

    ppu_booth_partial_products #(
      .MULTIPLICAND_WIDTH(17),
      .MULTIPLIER_WIDTH(12),
      .WIDTH(WIDTH)
    ) booth (
      .multiplicand(step_sample[17*lane+:17]),
      .multiplier(step_weight[12*lane+:12]),
      .rows(rows)
    );

    ppu_compressor_tree #(
      .ROWS(BOOTH_ROWS),
      .WIDTH(WIDTH)
    ) tree (
      .rows(rows),
      .sum(lane_sum[lane]),
      .carry(lane_carry[lane])
    );
  end

  always_ff @(posedge multiply_clk) begin
    multiply_sum <= lane_sum;
    multiply_carry <= lane_carry;
  end

  // Stage 2: lane pairs
  logic [PAIRS-1:0][WIDTH-1:0] pair_sum_next;
  logic [PAIRS-1:0][WIDTH-1:0] pair_carry_next;
  logic [PAIRS-1:0][WIDTH-1:0] pair_sum;
  logic [PAIRS-1:0][WIDTH-1:0] pair_carry;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : pairs
    ppu_compressor_4to2 #(
      .WIDTH(WIDTH)
    ) compressor (
      .in_a(multiply_sum[2*pair]),
      .in_b(multiply_carry[2*pair]),
      .in_c(multiply_sum[2*pair+1]),
      .in_d(multiply_carry[2*pair+1]),
      .sum(pair_sum_next[pair]),
      .carry(pair_carry_next[pair])
    );
  end

  always_ff @(posedge pair_clk) begin
    pair_sum <= pair_sum_next;
    pair_carry <= pair_carry_next;
  end

  // Stage 3: pairs of pairs
  logic [QUADS-1:0][WIDTH-1:0] quad_sum_next;
  logic [QUADS-1:0][WIDTH-1:0] quad_carry_next;
  logic [QUADS-1:0][WIDTH-1:0] quad_sum;
  logic [QUADS-1:0][WIDTH-1:0] quad_carry;

  for (genvar quad = 0; quad < QUADS; quad++) begin : quads
    ppu_compressor_4to2 #(
      .WIDTH(WIDTH)
    ) compressor (
      .in_a(pair_sum[2*quad]),
      .in_b(pair_carry[2*quad]),
      .in_c(pair_sum[2*quad+1]),
      .in_d(pair_carry[2*quad+1]),
      .sum(quad_sum_next[quad]),
      .carry(quad_carry_next[quad])
    );
  end

  always_ff @(posedge quad_clk) begin
    quad_sum <= quad_sum_next;
    quad_carry <= quad_carry_next;
  end

  // Stage 4: last tree level with the sign correction
  logic [2*QUADS:0][WIDTH-1:0] final_rows;
  logic [WIDTH-1:0]            tree_sum_next;
  logic [WIDTH-1:0]            tree_carry_next;
  logic [WIDTH-1:0]            tree_sum;
  logic [WIDTH-1:0]            tree_carry;

  for (genvar quad = 0; quad < QUADS; quad++) begin : final_inputs
    assign final_rows[2*quad] = quad_sum[quad];
    assign final_rows[2*quad+1] = quad_carry[quad];
  end

  assign final_rows[2*QUADS] = SIGN_CORRECTION;

  ppu_compressor_tree #(
    .ROWS(2 * QUADS + 1),
    .WIDTH(WIDTH)
  ) final_tree (
    .rows(final_rows),
    .sum(tree_sum_next),
    .carry(tree_carry_next)
  );

  always_ff @(posedge tree_clk) begin
    tree_sum <= tree_sum_next;
    tree_carry <= tree_carry_next;
  end

  // Stage 5: carry-save accumulator
  logic [15:0]      shift_decoded;
  logic [WIDTH-1:0] round_bias;
  logic [WIDTH-1:0] held_sum;
  logic [WIDTH-1:0] held_carry;
  logic [WIDTH-1:0] accumulator_sum_next;
  logic [WIDTH-1:0] accumulator_carry_next;
  logic [WIDTH-1:0] accumulator_sum;
  logic [WIDTH-1:0] accumulator_carry;

  // Preload 2^(shift-1) on the first step, so the record needs no rounding adder
  assign shift_decoded = 16'd1 << shift;
  assign round_bias = WIDTH'(shift_decoded >> 1);

  assign held_sum = tree_first ? round_bias : accumulator_sum;
  assign held_carry = tree_first ? '0 : accumulator_carry;

  ppu_compressor_4to2 #(
    .WIDTH(WIDTH)
  ) accumulate (
    .in_a(tree_sum),
    .in_b(tree_carry),
    .in_c(held_sum),
    .in_d(held_carry),
    .sum(accumulator_sum_next),
    .carry(accumulator_carry_next)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulator_sum <= accumulator_sum_next;
    accumulator_carry <= accumulator_carry_next;
  end

  // Stage 6: resolve the carry once per record
  logic [WIDTH-1:0] resolved_next;
  logic [WIDTH-1:0] resolved;

  ppu_prefix_adder #(
    .WIDTH(WIDTH)
  ) resolve (
    .in_a(accumulator_sum),
    .in_b(accumulator_carry),
    .sum(resolved_next)
  );

  always_ff @(posedge resolve_clk) begin
    resolved <= resolved_next;
  end

  // Stage 7: shift and saturate
  logic signed [WIDTH-1:0] shifted;
  logic                    overflow;
  logic [31:0]             saturated;

  assign shifted = $signed(resolved) >>> shift;
  assign overflow = shifted[WIDTH-1:31] != {(WIDTH - 31){shifted[31]}};
  assign saturated = overflow ? {shifted[WIDTH-1], {31{~shifted[WIDTH-1]}}} : shifted[31:0];

  always_ff @(posedge coef_clk) begin
    coef <= saturated;
    coef_sat <= overflow;
  end

  // Judge the handshake from the first reset on, since the power-up state is random.
  // The flag serves only the assertions and has no load in the netlist.
  logic checks_armed;

  initial
    checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // Check that the slice offers a coefficient set only seven cycles after a last step
  offer_after_last_step: assert property (
    @(posedge clk) checks_armed && coef_valid |-> $past(step_valid && step_last, 7));

  // Check that every last step that no reset cuts gets its coefficient set
  offer_for_every_record: assert property (
    @(posedge clk) checks_armed && $past(step_valid && step_last && rst_n, 7)
      && $past(rst_n, 6) && $past(rst_n, 5) && $past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1)
      |-> coef_valid);

  // Check that each valid stage holds a step that entered the slice
  multiply_stage_holds_step: assert property (
    @(posedge clk) checks_armed && multiply_valid |-> $past(step_valid, 1));
  pair_stage_holds_step: assert property (
    @(posedge clk) checks_armed && pair_valid |-> $past(step_valid, 2));
  quad_stage_holds_step: assert property (
    @(posedge clk) checks_armed && quad_valid |-> $past(step_valid, 3));
  tree_stage_holds_step: assert property (
    @(posedge clk) checks_armed && tree_valid |-> $past(step_valid, 4));
  done_stage_holds_last_step: assert property (
    @(posedge clk) checks_armed && record_done |-> $past(step_valid && step_last, 5));
  resolve_stage_holds_last_step: assert property (
    @(posedge clk) checks_armed && resolve_valid |-> $past(step_valid && step_last, 6));

  // Check that no stage clock gives an edge while the stage that feeds it holds no step.
  // The gate latches its enable while clk is low, so the values sampled at the gated edge are the ones it saw.
  multiply_clock_idle: assert property (
    @(posedge multiply_clk) rst_n && !scan_en |-> step_valid);
  pair_clock_idle: assert property (
    @(posedge pair_clk) rst_n && !scan_en |-> multiply_valid);
  quad_clock_idle: assert property (
    @(posedge quad_clk) rst_n && !scan_en |-> pair_valid);
  tree_clock_idle: assert property (
    @(posedge tree_clk) rst_n && !scan_en |-> quad_valid);
  accumulate_clock_idle: assert property (
    @(posedge accumulate_clk) rst_n && !scan_en |-> tree_valid);
  resolve_clock_idle: assert property (
    @(posedge resolve_clk) rst_n && !scan_en |-> record_done);
  coef_clock_idle: assert property (
    @(posedge coef_clk) rst_n && !scan_en |-> resolve_valid);

endmodule
