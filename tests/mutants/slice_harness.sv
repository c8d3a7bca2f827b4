// Slice pair under the sequencer's step rules

module slice_harness #(
  parameter int LANES = 8,
  parameter bit EXTRA_OFFERS = 0,
  parameter bit LEMMAS = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                step_valid,
  input  logic                step_first,
  input  logic                step_last,
  input  logic [LANES*17-1:0] step_sample,
  input  logic [LANES*12-1:0] step_weight,
  input  logic [3:0]          shift);

  logic        coef_valid_gold;
  logic        coef_valid_mutant;
  logic [31:0] coef_gold;
  logic [31:0] coef_mutant;
  logic        coef_sat_gold;
  logic        coef_sat_mutant;

  localparam int WIDTH = 44;

  logic [5:0]             valid_gold, valid_mutant;
  logic [3:0]             first_gold, first_mutant;
  logic [3:0]             last_gold, last_mutant;
  logic [LANES*WIDTH-1:0] multiply_sum_gold, multiply_sum_mutant, multiply_carry_gold, multiply_carry_mutant;
  logic [LANES/2*WIDTH-1:0] pair_sum_gold, pair_sum_mutant, pair_carry_gold, pair_carry_mutant;
  logic [LANES/4*WIDTH-1:0] quad_sum_gold, quad_sum_mutant, quad_carry_gold, quad_carry_mutant;
  logic [WIDTH-1:0]       tree_sum_gold, tree_sum_mutant, tree_carry_gold, tree_carry_mutant;
  logic [WIDTH-1:0]       accumulator_sum_gold, accumulator_sum_mutant;
  logic [WIDTH-1:0]       accumulator_carry_gold, accumulator_carry_mutant;
  logic [WIDTH-1:0]       resolved_gold, resolved_mutant;

  pair u_pair (
    .multiply_valid_gold(valid_gold[0]), .multiply_valid_mutant(valid_mutant[0]),
    .pair_valid_gold(valid_gold[1]), .pair_valid_mutant(valid_mutant[1]),
    .quad_valid_gold(valid_gold[2]), .quad_valid_mutant(valid_mutant[2]),
    .tree_valid_gold(valid_gold[3]), .tree_valid_mutant(valid_mutant[3]),
    .record_done_gold(valid_gold[4]), .record_done_mutant(valid_mutant[4]),
    .resolve_valid_gold(valid_gold[5]), .resolve_valid_mutant(valid_mutant[5]),
    .multiply_first_gold(first_gold[0]), .multiply_first_mutant(first_mutant[0]),
    .pair_first_gold(first_gold[1]), .pair_first_mutant(first_mutant[1]),
    .quad_first_gold(first_gold[2]), .quad_first_mutant(first_mutant[2]),
    .tree_first_gold(first_gold[3]), .tree_first_mutant(first_mutant[3]),
    .multiply_last_gold(last_gold[0]), .multiply_last_mutant(last_mutant[0]),
    .pair_last_gold(last_gold[1]), .pair_last_mutant(last_mutant[1]),
    .quad_last_gold(last_gold[2]), .quad_last_mutant(last_mutant[2]),
    .tree_last_gold(last_gold[3]), .tree_last_mutant(last_mutant[3]),
    .multiply_sum_gold(multiply_sum_gold), .multiply_sum_mutant(multiply_sum_mutant),
    .multiply_carry_gold(multiply_carry_gold), .multiply_carry_mutant(multiply_carry_mutant),
    .pair_sum_gold(pair_sum_gold), .pair_sum_mutant(pair_sum_mutant),
    .pair_carry_gold(pair_carry_gold), .pair_carry_mutant(pair_carry_mutant),
    .quad_sum_gold(quad_sum_gold), .quad_sum_mutant(quad_sum_mutant),
    .quad_carry_gold(quad_carry_gold), .quad_carry_mutant(quad_carry_mutant),
    .tree_sum_gold(tree_sum_gold), .tree_sum_mutant(tree_sum_mutant),
    .tree_carry_gold(tree_carry_gold), .tree_carry_mutant(tree_carry_mutant),
    .accumulator_sum_gold(accumulator_sum_gold), .accumulator_sum_mutant(accumulator_sum_mutant),
    .accumulator_carry_gold(accumulator_carry_gold), .accumulator_carry_mutant(accumulator_carry_mutant),
    .resolved_gold(resolved_gold), .resolved_mutant(resolved_mutant),
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .step_valid(step_valid), .step_first(step_first), .step_last(step_last),
    .step_sample(step_sample), .step_weight(step_weight), .shift(shift),
    .coef_valid_gold(coef_valid_gold), .coef_valid_mutant(coef_valid_mutant),
    .coef_gold(coef_gold), .coef_mutant(coef_mutant),
    .coef_sat_gold(coef_sat_gold), .coef_sat_mutant(coef_sat_mutant));

  // Track the reset
  logic       started = 1'b0;
  logic [2:0] low_run = 3'd0;
  logic       was_low = 1'b0;
  logic       previous_valid = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    was_low <= !rst_n;
    previous_valid <= step_valid;
    if (rst_n)
      low_run <= 3'd0;
    else if (low_run != 3'd7)
      low_run <= low_run + 3'd1;
  end

  always @* begin
    // Start in reset, and hold every reset for at least four edges
    if (!started || (low_run != 3'd0 && low_run < 3'd4))
      assume (!rst_n);

    // Clear the tags with the same reset, as the sample path does
    if (!started || was_low)
      assume (!step_valid && !step_first && !step_last);

    // Tag only steps, and follow a step with the next one up to the last
    if (step_first || step_last)
      assume (step_valid);
    if (step_valid && !step_first)
      assume (previous_valid);
  end

  // State the stages that the mutants may load more often
  logic tree_valid_before = 1'b0;

  always @(posedge clk)
    tree_valid_before <= valid_gold[3];

  always @* begin
    if (LEMMAS && started) begin
      assert (valid_gold[0] == valid_mutant[0] && first_gold == first_mutant);
      assert (last_gold[2:0] == last_mutant[2:0] && (!last_gold[3] || last_mutant[3]));
      assert ((!valid_gold[1] || valid_mutant[1]) && (!valid_gold[2] || valid_mutant[2]));
      assert (!valid_gold[3] || valid_mutant[3]);
      if (EXTRA_OFFERS)
        assert ((!valid_gold[4] || valid_mutant[4]) && (!valid_gold[5] || valid_mutant[5]));
      else
        assert (valid_gold[5:4] == valid_mutant[5:4]);
      assert (multiply_sum_gold == multiply_sum_mutant && multiply_carry_gold == multiply_carry_mutant);
      assert (pair_sum_gold == pair_sum_mutant && pair_carry_gold == pair_carry_mutant);
      if (valid_gold[2])
        assert (quad_sum_gold == quad_sum_mutant && quad_carry_gold == quad_carry_mutant);
      if (valid_gold[3])
        assert (tree_sum_gold == tree_sum_mutant && tree_carry_gold == tree_carry_mutant);
      if (valid_gold[3] && !first_gold[3])
        assert (tree_valid_before);
      if ((valid_gold[3] && !first_gold[3]) || valid_gold[4])
        assert (accumulator_sum_gold == accumulator_sum_mutant
                && accumulator_carry_gold == accumulator_carry_mutant);
      if (valid_gold[5])
        assert (resolved_gold == resolved_mutant);
    end
  end

  // Compare the offers from the first reset on
  always @* begin
    if (started) begin
      if (EXTRA_OFFERS) begin
        if (coef_valid_gold)
          assert (coef_valid_mutant);
      end else begin
        assert (coef_valid_gold == coef_valid_mutant);
      end
      if (coef_valid_gold)
        assert (coef_gold == coef_mutant && coef_sat_gold == coef_sat_mutant);
    end
  end

endmodule
