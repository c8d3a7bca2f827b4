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

  logic [9:1] valid_gold, valid_mutant;
  logic       started = 1'b0;
  logic [2:0] low_run = 3'd0;
  logic       was_low = 1'b0;

  pair u_pair (
    .valid_gold(valid_gold), .valid_mutant(valid_mutant),
    .stage1(started && valid_gold[1]), .stage2(started && valid_gold[2]),
    .stage3(started && valid_gold[3]), .stage4(started && valid_gold[4]),
    .stage5(started && valid_gold[5]), .stage6(started && valid_gold[6]),
    .stage7(started && valid_gold[7]), .stage8(started && valid_gold[8]),
    .power_up(!started),
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid),
    .a0(a0), .a1(a1), .a2(a2), .a3(a3), .w1(w1), .w2(w2), .w3(w3),
    .k0(k0), .k1(k1), .k2(k2), .k3(k3),
    .out_valid_gold(out_valid_gold), .out_valid_mutant(out_valid_mutant),
    .energy_gold(energy_gold), .energy_mutant(energy_mutant),
    .energy_sat_gold(energy_sat_gold), .energy_sat_mutant(energy_sat_mutant));

  // Track the reset
  always @(posedge clk) begin
    started <= 1'b1;
    was_low <= !rst_n;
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

  // Compare the valid bits, and each stage while it holds a record
  always @*
    if (started)
      assert (valid_gold == valid_mutant);

  // Compare the results from the first reset on
  always @* begin
    if (started) begin
      assert (out_valid_gold == out_valid_mutant);
      if (out_valid_gold)
        assert (energy_gold == energy_mutant && energy_sat_gold == energy_sat_mutant);
    end
  end

endmodule
