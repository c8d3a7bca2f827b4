// Energy calculation pair

module calc_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a0, a1, a2, a3,
  input  logic [15:0] w1, w2, w3,
  input  logic [17:0] k0, k1, k2, k3);

  logic        out_valid_gold, out_valid_mutant;
  logic [23:0] energy_gold, energy_mutant;
  logic        energy_sat_gold, energy_sat_mutant;

  logic [9:1]        valid_gold, valid_mutant;
  logic [95:0]       drift_gold, drift_mutant;
  logic [2:0]        drift_saturated_gold, drift_saturated_mutant;
  logic [31:0]       a0_stage2_gold, a0_stage2_mutant;
  logic [71:0]       k_stage2_gold, k_stage2_mutant;

  pair u_pair (
    .valid_gold(valid_gold), .valid_mutant(valid_mutant),
    .drift_gold(drift_gold), .drift_mutant(drift_mutant),
    .drift_saturated_gold(drift_saturated_gold), .drift_saturated_mutant(drift_saturated_mutant),
    .a0_stage2_gold(a0_stage2_gold), .a0_stage2_mutant(a0_stage2_mutant),
    .k0_stage2_gold(k_stage2_gold[17:0]), .k0_stage2_mutant(k_stage2_mutant[17:0]),
    .k1_stage2_gold(k_stage2_gold[35:18]), .k1_stage2_mutant(k_stage2_mutant[35:18]),
    .k2_stage2_gold(k_stage2_gold[53:36]), .k2_stage2_mutant(k_stage2_mutant[53:36]),
    .k3_stage2_gold(k_stage2_gold[71:54]), .k3_stage2_mutant(k_stage2_mutant[71:54]),
    .check(reset_done),
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid),
    .a0(a0), .a1(a1), .a2(a2), .a3(a3), .w1(w1), .w2(w2), .w3(w3),
    .k0(k0), .k1(k1), .k2(k2), .k3(k3),
    .out_valid_gold(out_valid_gold), .out_valid_mutant(out_valid_mutant),
    .energy_gold(energy_gold), .energy_mutant(energy_mutant),
    .energy_sat_gold(energy_sat_gold), .energy_sat_mutant(energy_sat_mutant));

  // Track the reset
  logic       reset_done = 1'b0;
  logic       started = 1'b0;
  logic [2:0] low_run = 3'd0;
  logic       was_low = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    was_low <= !rst_n;
    if (low_run >= 3'd2)
      reset_done <= 1'b1;
    if (rst_n)
      low_run <= 3'd0;
    else if (low_run != 3'd7)
      low_run <= low_run + 3'd1;
  end

  always @* begin
    // Start in reset, and hold every reset for at least four edges
    if (!started || (low_run != 3'd0 && low_run < 3'd4))
      assume (!rst_n);

    // Clear the input valid with the same reset, as the energy unit does
    if (!started || was_low)
      assume (!in_valid);
  end

  // State the stage that the mutant loads in every cycle
  always @* begin
    if (started) begin
      assert (valid_gold == valid_mutant);
      if (valid_gold[2] || reset_done)
        assert (drift_gold == drift_mutant && drift_saturated_gold == drift_saturated_mutant
                && a0_stage2_gold == a0_stage2_mutant && k_stage2_gold == k_stage2_mutant);
    end
  end

  // Compare the results from the first reset on
  always @* begin
    if (started) begin
      assert (out_valid_gold == out_valid_mutant);
      if (out_valid_gold)
        assert (energy_gold == energy_mutant && energy_sat_gold == energy_sat_mutant);
    end
  end

endmodule
