// Purlin-PPU top level

module ppu #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // Ingest stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Event stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // SRAM BIST
  input  logic         bist_en,
  output logic         bist_active,
  input  logic         bist_req,
  input  logic [3:0]   bist_target,
  input  logic [8:0]   bist_addr,
  input  logic         bist_write,
  input  logic [63:0]  bist_wdata,
  input  logic [63:0]  bist_wmask,
  output logic [63:0]  bist_rdata,
  output logic         bist_rvalid,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out);

  localparam int RESULT_SLOTS = 2;
  localparam int VECTORS = 4;
  localparam logic [1:0] OP_BASIS = 2'd3;

  // Resets
  logic                   port_rst_n;
  logic                   mode_rst_n;
  logic                   core_rst_n;

  // Ingest to ring, sequencer and north
  logic                   ring_write_en;
  logic [8:0]             ring_write_addr;
  logic [127:0]           ring_write_data;
  logic                   bus_valid;
  logic [1:0]             bus_op;
  logic [1:0]             bus_beat;
  logic                   bus_commit;
  logic [8:0]             bus_addr;
  logic [1:0]             bus_slot;
  logic                   bus_generation;
  logic [127:0]           bus_data;
  logic                   set_valid;
  logic [1:0]             set_slot;
  logic                   set_generation;
  logic [1:0]             set_select;
  logic                   head_valid;
  logic [1:0]             head_slot;
  logic [1:0]             head_set;
  logic [15:0]            head_baseline;
  logic                   head_start;
  logic                   release_valid;
  logic [1:0]             release_slot;
  logic                   pipeline_idle;
  logic [3:0]             coef_shift;
  logic [15:0]            slice_shift;
  logic [1:0]             malformed_pulse;
  logic                   discard_pulse;
  logic                   hold;
  logic                   entered;
  logic                   stopped;
  logic                   drained;

  // Sequencer to ring, basis and sample path
  logic                   ring_read_en;
  logic [8:0]             ring_read_addr;
  logic [127:0]           ring_read_data;
  logic [127:0]           ring_port_a_data;
  logic                   basis_read_en;
  logic [8:0]             basis_read_addr;
  logic                   basis_read_half;
  logic                   step_valid;
  logic                   step_first;
  logic                   step_last;
  logic                   step_half;
  logic [15:0]            record_baseline;
  logic                   start_valid;
  logic [1:0]             start_slot;
  logic [1:0]             start_set;
  logic [15:0]            start_baseline;
  logic                   credit_return;

  // Projection
  logic [VECTORS*LANES*12-1:0] weight;
  logic [383:0]           basis_data;
  logic                   north_valid;
  logic                   north_first;
  logic                   north_last;
  logic [LANES*17-1:0]    north_sample;
  logic                   south_valid;
  logic                   south_first;
  logic                   south_last;
  logic [LANES*17-1:0]    south_sample;
  logic [VECTORS-1:0]     coef_valid;
  logic [VECTORS*32-1:0]  coef;
  logic [VECTORS-1:0]     coef_sat;

  // Energy to formatter
  logic                   result_valid;
  logic [8:0]             result_pixel;
  logic [47:0]            result_timestamp;
  logic [15:0]            result_baseline;
  logic [127:0]           result_coef;
  logic                   result_coef_sat;
  logic [23:0]            result_energy;
  logic                   result_energy_sat;
  logic [1:0]             result_set;
  logic [127:0]           map_data;

  // BIST to the bank groups
  logic                   ring_bist_mode;
  logic [7:0]             ring_bist_men;
  logic                   ring_bist_wen;
  logic                   ring_bist_ren;
  logic [8:0]             ring_bist_addr;
  logic [31:0]            ring_bist_din;
  logic [31:0]            ring_bist_mask;
  logic                   basis_bist_mode;
  logic [5:0]             basis_bist_men;
  logic                   basis_bist_wen;
  logic                   basis_bist_ren;
  logic [8:0]             basis_bist_addr;
  logic [63:0]            basis_bist_din;
  logic [63:0]            basis_bist_mask;
  logic                   map_bist_mode;
  logic [1:0]             map_bist_men;
  logic                   map_bist_wen;
  logic                   map_bist_ren;
  logic [8:0]             map_bist_addr;
  logic [63:0]            map_bist_din;
  logic [63:0]            map_bist_mask;

  // Chains are stitched after placement
  assign scan_out = '0;

  ppu_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .mode_rst_n (mode_rst_n),
    .core_rst_n (core_rst_n));

  ppu_ingest u_ingest (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .ring_write_en   (ring_write_en),
    .ring_write_addr (ring_write_addr),
    .ring_write_data (ring_write_data),
    .bus_valid       (bus_valid),
    .bus_op          (bus_op),
    .bus_beat        (bus_beat),
    .bus_commit      (bus_commit),
    .bus_addr        (bus_addr),
    .bus_slot        (bus_slot),
    .bus_generation  (bus_generation),
    .bus_data        (bus_data),
    .set_valid       (set_valid),
    .set_slot        (set_slot),
    .set_generation  (set_generation),
    .set_select      (set_select),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .head_set        (head_set),
    .head_baseline   (head_baseline),
    .head_start      (head_start),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .pipeline_idle   (pipeline_idle),
    .coef_shift      (coef_shift),
    .malformed_pulse (malformed_pulse),
    .discard_pulse   (discard_pulse),
    .hold            (hold),
    .entered         (entered),
    .stopped         (stopped),
    .drained         (drained));

  ppu_ring u_ring (
    .clk              (clk),
    .port_rst_n       (port_rst_n),
    .mode_rst_n       (mode_rst_n),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .write_en         (ring_write_en),
    .write_addr       (ring_write_addr),
    .write_data       (ring_write_data),
    .read_en          (ring_read_en),
    .read_addr        (ring_read_addr),
    .read_data        (ring_read_data),
    .bist_mode        (ring_bist_mode),
    .bist_men         (ring_bist_men),
    .bist_wen         (ring_bist_wen),
    .bist_ren         (ring_bist_ren),
    .bist_addr        (ring_bist_addr),
    .bist_din         (ring_bist_din),
    .bist_mask        (ring_bist_mask),
    .bist_port_a_data (ring_port_a_data));

  ppu_sequencer #(
    .LANES        (LANES),
    .RESULT_SLOTS (RESULT_SLOTS)
  ) u_sequencer (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .head_set        (head_set),
    .head_baseline   (head_baseline),
    .head_start      (head_start),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .pipeline_idle   (pipeline_idle),
    .credit_return   (credit_return),
    .ring_read_en    (ring_read_en),
    .ring_read_addr  (ring_read_addr),
    .basis_read_en   (basis_read_en),
    .basis_read_addr (basis_read_addr),
    .basis_read_half (basis_read_half),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_half       (step_half),
    .record_baseline (record_baseline),
    .start_valid     (start_valid),
    .start_slot      (start_slot),
    .start_set       (start_set),
    .start_baseline  (start_baseline));

  ppu_basis #(
    .LANES (LANES)
  ) u_basis (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .mode_rst_n (mode_rst_n),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .read_en    (basis_read_en),
    .read_addr  (basis_read_addr),
    .read_half  (basis_read_half),
    .row_valid  (bus_valid && bus_op == OP_BASIS),
    .row_beat   (bus_beat),
    .row_commit (bus_commit),
    .row_addr   (bus_addr),
    .row_data   (bus_data),
    .weight     (weight),
    .bist_mode  (basis_bist_mode),
    .bist_men   (basis_bist_men),
    .bist_wen   (basis_bist_wen),
    .bist_ren   (basis_bist_ren),
    .bist_addr  (basis_bist_addr),
    .bist_din   (basis_bist_din),
    .bist_mask  (basis_bist_mask),
    .bank_data  (basis_data));

  ppu_sample_path #(
    .LANES (LANES)
  ) u_sample_path (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_half       (step_half),
    .record_baseline (record_baseline),
    .coef_shift      (coef_shift),
    .ring_data       (ring_read_data),
    .north_valid     (north_valid),
    .north_first     (north_first),
    .north_last      (north_last),
    .north_sample    (north_sample),
    .south_valid     (south_valid),
    .south_first     (south_first),
    .south_last      (south_last),
    .south_sample    (south_sample),
    .slice_shift     (slice_shift));

  // Vector slices, 0 and 1 north of the spine and 2 and 3 south of it
  for (genvar vector = 0; vector < VECTORS; vector++) begin : g_slice
    logic north;

    assign north = vector < 2;

    ppu_vector_slice #(
      .LANES (LANES)
    ) u_slice (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .step_valid  (north ? north_valid : south_valid),
      .step_first  (north ? north_first : south_first),
      .step_last   (north ? north_last : south_last),
      .step_sample (north ? north_sample : south_sample),
      .step_weight (weight[vector*LANES*12 +: LANES*12]),
      .shift       (slice_shift[vector*4 +: 4]),
      .coef_valid  (coef_valid[vector]),
      .coef        (coef[vector*32 +: 32]),
      .coef_sat    (coef_sat[vector]));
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
    .coef_valid        (coef_valid),
    .coef              (coef),
    .coef_sat          (coef_sat),
    .result_valid      (result_valid),
    .result_pixel      (result_pixel),
    .result_timestamp  (result_timestamp),
    .result_baseline   (result_baseline),
    .result_coef       (result_coef),
    .result_coef_sat   (result_coef_sat),
    .result_energy     (result_energy),
    .result_energy_sat (result_energy_sat),
    .result_set        (result_set),
    .bist_mode         (map_bist_mode),
    .bist_men          (map_bist_men),
    .bist_wen          (map_bist_wen),
    .bist_ren          (map_bist_ren),
    .bist_addr         (map_bist_addr),
    .bist_din          (map_bist_din),
    .bist_mask         (map_bist_mask),
    .map_data          (map_data));

  ppu_formatter #(
    .RESULT_SLOTS (RESULT_SLOTS)
  ) u_formatter (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .result_valid      (result_valid),
    .result_pixel      (result_pixel),
    .result_timestamp  (result_timestamp),
    .result_baseline   (result_baseline),
    .result_coef       (result_coef),
    .result_coef_sat   (result_coef_sat),
    .result_energy     (result_energy),
    .result_energy_sat (result_energy_sat),
    .result_set        (result_set),
    .malformed_pulse   (malformed_pulse),
    .discard_pulse     (discard_pulse),
    .credit_return     (credit_return),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready));

  ppu_bist u_bist (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_rst_n       (port_rst_n),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .bist_en          (bist_en),
    .bist_active      (bist_active),
    .bist_req         (bist_req),
    .bist_target      (bist_target),
    .bist_addr        (bist_addr),
    .bist_write       (bist_write),
    .bist_wdata       (bist_wdata),
    .bist_wmask       (bist_wmask),
    .bist_rdata       (bist_rdata),
    .bist_rvalid      (bist_rvalid),
    .hold             (hold),
    .entered          (entered),
    .stopped          (stopped),
    .drained          (drained),
    .ring_mode        (ring_bist_mode),
    .ring_men         (ring_bist_men),
    .ring_wen         (ring_bist_wen),
    .ring_ren         (ring_bist_ren),
    .ring_addr        (ring_bist_addr),
    .ring_din         (ring_bist_din),
    .ring_mask        (ring_bist_mask),
    .ring_port_a_data (ring_port_a_data),
    .ring_port_b_data (ring_read_data),
    .basis_mode       (basis_bist_mode),
    .basis_men        (basis_bist_men),
    .basis_wen        (basis_bist_wen),
    .basis_ren        (basis_bist_ren),
    .basis_addr       (basis_bist_addr),
    .basis_din        (basis_bist_din),
    .basis_mask       (basis_bist_mask),
    .basis_data       (basis_data),
    .map_mode         (map_bist_mode),
    .map_men          (map_bist_men),
    .map_wen          (map_bist_wen),
    .map_ren          (map_bist_ren),
    .map_addr         (map_bist_addr),
    .map_din          (map_bist_din),
    .map_mask         (map_bist_mask),
    .map_data         (map_data));

endmodule
