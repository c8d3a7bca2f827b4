// Energy unit behind the four slices' offers for the proofs

module energy_offers #(
  parameter int RESULT_SLOTS = 2,
  parameter logic [3:0] OFFERS = 4'b0000,
  parameter logic [3:0] CHANGED = 4'b0000
) (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         mode_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         bus_valid,
  input  logic [1:0]   bus_op,
  input  logic [8:0]   bus_addr,
  input  logic [1:0]   bus_slot,
  input  logic         bus_generation,
  input  logic [127:0] bus_data,
  output logic         set_valid,
  output logic [1:0]   set_slot,
  output logic         set_generation,
  output logic [1:0]   set_select,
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
  output logic         result_valid,
  output logic [8:0]   result_pixel,
  output logic [47:0]  result_timestamp,
  output logic [15:0]  result_baseline,
  output logic [127:0] result_coef,
  output logic         result_coef_sat,
  output logic [23:0]  result_energy,
  output logic         result_energy_sat,
  output logic [1:0]   result_set,
  input  logic         bist_mode,
  input  logic [1:0]   bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_mask,
  output logic [127:0] map_data);

  logic [3:0]   slice_valid;
  logic [127:0] slice_coef;
  logic [3:0]   slice_sat;

  // Offer all four slices together, as their shared step tags do. The mutant's slices in
  // OFFERS may also offer at other times, and those in CHANGED may show any coefficient
  // while no slice offers.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    assign slice_valid[slice] = offer | (OFFERS[slice] & extra_offer[slice]);
    assign slice_coef[slice*32 +: 32] = CHANGED[slice] && !offer ? extra_coef[slice*32 +: 32] : coef[slice*32 +: 32];
    assign slice_sat[slice] = CHANGED[slice] && !offer ? extra_sat[slice] : coef_sat[slice];
  end

  ppu_energy #(
    .RESULT_SLOTS (RESULT_SLOTS)
  ) u_energy (
    .clk               (clk),
    .port_rst_n        (port_rst_n),
    .mode_rst_n        (mode_rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .bus_valid         (bus_valid),
    .bus_op            (bus_op),
    .bus_addr          (bus_addr),
    .bus_slot          (bus_slot),
    .bus_generation    (bus_generation),
    .bus_data          (bus_data),
    .set_valid         (set_valid),
    .set_slot          (set_slot),
    .set_generation    (set_generation),
    .set_select        (set_select),
    .start_valid       (start_valid),
    .start_slot        (start_slot),
    .start_set         (start_set),
    .start_baseline    (start_baseline),
    .coef_valid        (slice_valid),
    .coef              (slice_coef),
    .coef_sat          (slice_sat),
    .result_valid      (result_valid),
    .result_pixel      (result_pixel),
    .result_timestamp  (result_timestamp),
    .result_baseline   (result_baseline),
    .result_coef       (result_coef),
    .result_coef_sat   (result_coef_sat),
    .result_energy     (result_energy),
    .result_energy_sat (result_energy_sat),
    .result_set        (result_set),
    .bist_mode         (bist_mode),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .bist_mask         (bist_mask),
    .map_data          (map_data));

endmodule
