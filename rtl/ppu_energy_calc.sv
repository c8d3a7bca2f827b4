// Drift correction and energy cubic

module ppu_energy_calc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] a0,
  input  logic [31:0] a1,
  input  logic [31:0] a2,
  input  logic [31:0] a3,
  input  logic [15:0] w1,
  input  logic [15:0] w2,
  input  logic [15:0] w3,
  input  logic [17:0] k0,
  input  logic [17:0] k1,
  input  logic [17:0] k2,
  input  logic [17:0] k3,
  output logic        out_valid,
  output logic [23:0] energy,
  output logic        energy_sat
);

  localparam int STAGES = 9;

  logic [STAGES:1] valid;
  logic [STAGES:1] stage_clk;
  logic [STAGES:1] stage_enable;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  assign out_valid = valid[STAGES];

  // Stage clock gates
  assign stage_enable = {valid[STAGES-1:1], in_valid};

  for (genvar stage = 1; stage <= STAGES; stage++) begin : gates
    ppu_clock_gate gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .gated_clk(stage_clk[stage])
    );
  end

  // Stages 1 and 2: drift terms d_i = sat_32(rnd_14(w_i x a_i))
  logic [2:0][31:0] drift_multiplicand;
  logic [2:0][15:0] drift_weight;
  logic [2:0][31:0] drift;
  logic [2:0]       drift_saturated;

  assign drift_multiplicand = {a3, a2, a1};
  assign drift_weight = {w3, w2, w1};

  for (genvar term = 0; term < 3; term++) begin : drift_terms
    ppu_multiply_round #(
      .MULTIPLICAND_WIDTH(32),
      .MULTIPLIER_WIDTH(16),
      .ADDEND_WIDTH(1),
      .ADDEND_SHIFT(0),
      .ROUND_SHIFT(14),
      .RESULT_WIDTH(32),
      .WIDTH(48)
    ) product (
      .product_clk(stage_clk[1]),
      .result_clk(stage_clk[2]),
      .multiplicand(drift_multiplicand[term]),
      .multiplier(drift_weight[term]),
      .addend(1'b0),
      .saturated_in(1'b0),
      .result(drift[term]),
      .saturated(drift_saturated[term])
    );
  end

  // Delay the operands of the later steps
  logic [31:0] a0_stage1;
  logic [31:0] a0_stage2;
  logic [17:0] k3_stage1;
  logic [17:0] k3_stage2;
  logic [17:0] k3_stage3;
  logic [17:0] k2_stage1;
  logic [17:0] k2_stage2;
  logic [17:0] k2_stage3;
  logic [17:0] k1_stage1;
  logic [17:0] k1_stage2;
  logic [17:0] k1_stage3;
  logic [17:0] k1_stage4;
  logic [17:0] k1_stage5;
  logic [17:0] k0_stage1;
  logic [17:0] k0_stage2;
  logic [17:0] k0_stage3;
  logic [17:0] k0_stage4;
  logic [17:0] k0_stage5;
  logic [17:0] k0_stage6;
  logic [17:0] k0_stage7;

  always_ff @(posedge stage_clk[1]) begin
    a0_stage1 <= a0;
    k3_stage1 <= k3;
    k2_stage1 <= k2;
    k1_stage1 <= k1;
    k0_stage1 <= k0;
  end

  always_ff @(posedge stage_clk[2]) begin
    a0_stage2 <= a0_stage1;
    k3_stage2 <= k3_stage1;
    k2_stage2 <= k2_stage1;
    k1_stage2 <= k1_stage1;
    k0_stage2 <= k0_stage1;
  end

  always_ff @(posedge stage_clk[3]) begin
    k3_stage3 <= k3_stage2;
    k2_stage3 <= k2_stage2;
    k1_stage3 <= k1_stage2;
    k0_stage3 <= k0_stage2;
  end

  always_ff @(posedge stage_clk[4]) begin
    k1_stage4 <= k1_stage3;
    k0_stage4 <= k0_stage3;
  end

  always_ff @(posedge stage_clk[5]) begin
    k1_stage5 <= k1_stage4;
    k0_stage5 <= k0_stage4;
  end

  always_ff @(posedge stage_clk[6]) begin
    k0_stage6 <= k0_stage5;
  end

  always_ff @(posedge stage_clk[7]) begin
    k0_stage7 <= k0_stage6;
  end

  // Stage 3: x = sat_24(sat_32(a0 + d_1 + d_2 + d_3))
  // A saturates only beyond the 24-bit range, where x saturates too, so one clamp
  // to 24 bits gives both x and the flag.
  logic signed [33:0] amplitude;
  logic               amplitude_overflow;
  logic [23:0]        x_stage3;
  logic               saturated_stage3;

  assign amplitude = 34'($signed(a0_stage2)) + 34'($signed(drift[0])) + 34'($signed(drift[1])) + 34'($signed(drift[2]));
  assign amplitude_overflow = amplitude[33:23] != {11{amplitude[23]}};

  always_ff @(posedge stage_clk[3]) begin
    x_stage3 <= amplitude_overflow ? {amplitude[33], {23{~amplitude[33]}}} : amplitude[23:0];
    saturated_stage3 <= amplitude_overflow | (|drift_saturated);
  end

  // Carry x along the Horner steps
  logic [23:0] x_stage4;
  logic [23:0] x_stage5;
  logic [23:0] x_stage6;
  logic [23:0] x_stage7;

  always_ff @(posedge stage_clk[4]) begin
    x_stage4 <= x_stage3;
  end

  always_ff @(posedge stage_clk[5]) begin
    x_stage5 <= x_stage4;
  end

  always_ff @(posedge stage_clk[6]) begin
    x_stage6 <= x_stage5;
  end

  always_ff @(posedge stage_clk[7]) begin
    x_stage7 <= x_stage6;
  end

  // Stages 4 and 5: h2 = sat_18(k2 + rnd_23(k3 x x))
  logic [17:0] h2;
  logic        h2_saturated;

  ppu_multiply_round #(
    .MULTIPLICAND_WIDTH(24),
    .MULTIPLIER_WIDTH(18),
    .ADDEND_WIDTH(18),
    .ADDEND_SHIFT(23),
    .ROUND_SHIFT(23),
    .RESULT_WIDTH(18),
    .WIDTH(44)
  ) horner_h2 (
    .product_clk(stage_clk[4]),
    .result_clk(stage_clk[5]),
    .multiplicand(x_stage3),
    .multiplier(k3_stage3),
    .addend(k2_stage3),
    .saturated_in(saturated_stage3),
    .result(h2),
    .saturated(h2_saturated)
  );

  // Stages 6 and 7: h1 = sat_18(k1 + rnd_23(h2 x x))
  logic [17:0] h1;
  logic        h1_saturated;

  ppu_multiply_round #(
    .MULTIPLICAND_WIDTH(24),
    .MULTIPLIER_WIDTH(18),
    .ADDEND_WIDTH(18),
    .ADDEND_SHIFT(23),
    .ROUND_SHIFT(23),
    .RESULT_WIDTH(18),
    .WIDTH(44)
  ) horner_h1 (
    .product_clk(stage_clk[6]),
    .result_clk(stage_clk[7]),
    .multiplicand(x_stage5),
    .multiplier(h2),
    .addend(k1_stage5),
    .saturated_in(h2_saturated),
    .result(h1),
    .saturated(h1_saturated)
  );

  // Stages 8 and 9: E = sat_24(rnd_14(h1 x x + k0))
  ppu_multiply_round #(
    .MULTIPLICAND_WIDTH(24),
    .MULTIPLIER_WIDTH(18),
    .ADDEND_WIDTH(18),
    .ADDEND_SHIFT(0),
    .ROUND_SHIFT(14),
    .RESULT_WIDTH(24),
    .WIDTH(44)
  ) horner_energy (
    .product_clk(stage_clk[8]),
    .result_clk(stage_clk[9]),
    .multiplicand(x_stage7),
    .multiplier(h1),
    .addend(k0_stage7),
    .saturated_in(h1_saturated),
    .result(energy),
    .saturated(energy_sat)
  );

  // Check that no stage clock gives an edge while the stage that feeds it holds no record.
  // The gate latches its enable while clk is low, so the values sampled at the gated edge are the ones it saw.
  first_stage_clock_idle: assert property (
    @(posedge stage_clk[1]) rst_n && !scan_en |-> in_valid);

  for (genvar stage = 2; stage <= STAGES; stage++) begin : g_idle_check
    stage_clock_idle: assert property (
      @(posedge stage_clk[stage]) rst_n && !scan_en |-> valid[stage-1]);
  end

endmodule
