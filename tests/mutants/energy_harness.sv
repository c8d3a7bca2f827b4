// Energy unit pair behind the reset distribution

module energy_harness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_valid,
  input  logic [1:0]   bus_op,
  input  logic [8:0]   bus_addr,
  input  logic [1:0]   bus_slot,
  input  logic         bus_generation,
  input  logic [127:0] bus_data,
  input  logic         start_valid,
  input  logic [1:0]   start_slot,
  input  logic [1:0]   start_set,
  input  logic [15:0]  start_baseline,
  input  logic         offer,
  input  logic [127:0] coef,
  input  logic [3:0]   coef_sat,
  input  logic [3:0]   extra_offer,
  input  logic [127:0] extra_coef,
  input  logic [3:0]   extra_sat,
  input  logic         bist_mode,
  input  logic [1:0]   bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_mask);

  logic         set_valid_gold, set_valid_mutant;
  logic [1:0]   set_slot_gold, set_slot_mutant;
  logic         set_generation_gold, set_generation_mutant;
  logic [1:0]   set_select_gold, set_select_mutant;
  logic         result_valid_gold, result_valid_mutant;
  logic [8:0]   result_pixel_gold, result_pixel_mutant;
  logic [47:0]  result_timestamp_gold, result_timestamp_mutant;
  logic [15:0]  result_baseline_gold, result_baseline_mutant;
  logic [127:0] result_coef_gold, result_coef_mutant;
  logic         result_coef_sat_gold, result_coef_sat_mutant;
  logic [23:0]  result_energy_gold, result_energy_mutant;
  logic         result_energy_sat_gold, result_energy_sat_mutant;
  logic [1:0]   result_set_gold, result_set_mutant;
  logic [127:0] map_data_gold, map_data_mutant;

  logic [1:0]   bus_q_valid;
  logic [2:1]   lookup_valid;
  logic [1:0]   start_q_valid;
  logic [1:0]   coef_q_valid;
  logic [9:1]   calc_valid;

  // Distribute the reset as the block does
  logic [2:0] stage = 3'd0;

  always @(posedge clk)
    stage <= {stage[1:0], rst_n};

  logic started = 1'b0;

  pair u_pair (
    .clk(clk), .port_rst_n(stage[0]), .mode_rst_n(stage[1]), .core_rst_n(stage[2]), .scan_en(1'b0),
    .bus_valid(bus_valid), .bus_op(bus_op), .bus_addr(bus_addr), .bus_slot(bus_slot),
    .bus_generation(bus_generation), .bus_data(bus_data),
    .start_valid(start_valid), .start_slot(start_slot), .start_set(start_set), .start_baseline(start_baseline),
    .offer(offer), .coef(coef), .coef_sat(coef_sat),
    .extra_offer(extra_offer), .extra_coef(extra_coef), .extra_sat(extra_sat),
    .bist_mode(bist_mode), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din(bist_din), .bist_mask(bist_mask),
    .set_valid_gold(set_valid_gold), .set_valid_mutant(set_valid_mutant),
    .set_slot_gold(set_slot_gold), .set_slot_mutant(set_slot_mutant),
    .set_generation_gold(set_generation_gold), .set_generation_mutant(set_generation_mutant),
    .set_select_gold(set_select_gold), .set_select_mutant(set_select_mutant),
    .result_valid_gold(result_valid_gold), .result_valid_mutant(result_valid_mutant),
    .result_pixel_gold(result_pixel_gold), .result_pixel_mutant(result_pixel_mutant),
    .result_timestamp_gold(result_timestamp_gold), .result_timestamp_mutant(result_timestamp_mutant),
    .result_baseline_gold(result_baseline_gold), .result_baseline_mutant(result_baseline_mutant),
    .result_coef_gold(result_coef_gold), .result_coef_mutant(result_coef_mutant),
    .result_coef_sat_gold(result_coef_sat_gold), .result_coef_sat_mutant(result_coef_sat_mutant),
    .result_energy_gold(result_energy_gold), .result_energy_mutant(result_energy_mutant),
    .result_energy_sat_gold(result_energy_sat_gold), .result_energy_sat_mutant(result_energy_sat_mutant),
    .result_set_gold(result_set_gold), .result_set_mutant(result_set_mutant),
    .map_data_gold(map_data_gold), .map_data_mutant(map_data_mutant),
    .u_energy_bus_q_valid_gold(bus_q_valid), .u_energy_lookup_valid_gold(lookup_valid),
    .u_energy_start_q_valid_gold(start_q_valid), .u_energy_coef_q_valid_gold(coef_q_valid),
    .u_energy_u_calc_valid_gold(calc_valid),
    .power_up(!started), .always_equal(started),
    .bus_stage0(started && bus_q_valid[0]), .bus_stage1(started && bus_q_valid[1]),
    .lookup_stage1(started && lookup_valid[1]), .lookup_stage2(started && lookup_valid[2]),
    .start_stage0(started && start_q_valid[0]), .start_stage1(started && start_q_valid[1]),
    .coef_stage0(started && coef_q_valid[0]), .coef_stage1(started && coef_q_valid[1]),
    .set_stage(started && set_valid_gold),
    .calc_stage1(started && calc_valid[1]), .calc_stage2(started && calc_valid[2]),
    .calc_stage3(started && calc_valid[3]), .calc_stage4(started && calc_valid[4]),
    .calc_stage5(started && calc_valid[5]), .calc_stage6(started && calc_valid[6]),
    .calc_stage7(started && calc_valid[7]), .calc_stage8(started && calc_valid[8]));

  // Track the reset, the mode and the bus
  logic [2:0] low_run = 3'd0;
  logic       core_low = 1'b0;
  logic [2:0] mode_run = 3'd0;
  logic       mode_before = 1'b0;
  logic [1:0] bus_before = 2'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    core_low <= !stage[2];
    mode_before <= bist_mode;
    bus_before <= {bus_before[0], bus_valid};
    if (rst_n)
      low_run <= 3'd0;
    else if (low_run != 3'd7)
      low_run <= low_run + 3'd1;
    if (bist_mode != mode_before)
      mode_run <= 3'd0;
    else if (mode_run != 3'd7)
      mode_run <= mode_run + 3'd1;
  end

  always @* begin
    // Start in reset, and hold every reset for at least four edges
    if (!started || (low_run != 3'd0 && low_run < 3'd4))
      assume (!rst_n);

    // Clear the valid bits, the mode and the BIST enables with the core reset, as their registers do
    if (!started || core_low)
      assume (!bus_valid && !start_valid && !offer && !bist_mode && bist_men == 2'b00);

    // Send the bus only in functional mode, and the BIST enables only in BIST mode,
    // each two cycles after the mode has settled, as the BIST unit's guard does
    if (bus_valid)
      assume (!bist_mode && !mode_before && mode_run >= 3'd2);
    if (bist_men != 2'b00)
      assume (bist_mode && mode_before && mode_run >= 3'd2);

    // Change the mode only after the map banks' last bus access
    if (bist_mode != mode_before)
      assume (bus_before == 2'b00 && !bus_valid);
  end

  // Compare the valid outputs and the held results in every cycle, and the rest with their valid
  always @* begin
    if (started) begin
      assert (set_valid_gold == set_valid_mutant && set_select_gold == set_select_mutant);
      if (set_valid_gold)
        assert (set_slot_gold == set_slot_mutant && set_generation_gold == set_generation_mutant);
      assert (result_valid_gold == result_valid_mutant);
      assert (result_pixel_gold == result_pixel_mutant && result_timestamp_gold == result_timestamp_mutant
              && result_baseline_gold == result_baseline_mutant && result_set_gold == result_set_mutant);
      assert (result_coef_gold == result_coef_mutant && result_coef_sat_gold == result_coef_sat_mutant);
      if (result_valid_gold)
        assert (result_energy_gold == result_energy_mutant && result_energy_sat_gold == result_energy_sat_mutant);
      assert (map_data_gold == map_data_mutant);
    end
  end

endmodule
