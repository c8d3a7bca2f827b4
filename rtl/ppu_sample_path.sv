// Sample path

module ppu_sample_path #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // Step tags from the sequencer, in the cycle of the ring read
  input  logic                 step_valid,
  input  logic                 step_first,
  input  logic                 step_last,
  input  logic                 step_half,
  input  logic [15:0]          record_baseline,
  input  logic [3:0]           coef_shift,

  // Ring read data, three cycles after the tags
  input  logic [127:0]         ring_data,

  // Broadcast to the slices north of the spine
  output logic                 north_valid,
  output logic                 north_first,
  output logic                 north_last,
  output logic [LANES*17-1:0]  north_sample,

  // Broadcast to the slices south of the spine
  output logic                 south_valid,
  output logic                 south_first,
  output logic                 south_last,
  output logic [LANES*17-1:0]  south_sample,

  // Coefficient shift, one copy for each slice
  output logic [15:0]          slice_shift);

  localparam int DEPTH = 6;
  localparam int CAPTURE = 3;

  logic [DEPTH:1]       valid_q;
  logic [DEPTH:1]       first_q;
  logic [DEPTH:1]       last_q;
  logic [15:0]          baseline;
  logic [LANES*16-1:0]  lane_sample;
  logic [LANES*17-1:0]  difference;
  logic [LANES*17-1:0]  difference_q;
  logic [LANES*17-1:0]  broadcast_q;
  logic [LANES*17-1:0]  north_q;
  logic [LANES*17-1:0]  south_q;
  logic [3:0]           shift_q;
  logic                 data_enable;
  logic                 data_clk;

  // Carry the tags down the pipeline, ungated
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_q <= '0;
      first_q <= '0;
      last_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-1:1], step_valid};
      first_q <= {first_q[DEPTH-1:1], step_first};
      last_q <= {last_q[DEPTH-1:1], step_last};
    end
  end

  // Take the record's baseline one cycle before its first samples arrive
  logic baseline_clk;

  ppu_clock_gate u_baseline_gate (
    .clk         (clk),
    .enable      (first_q[CAPTURE-1]),
    .test_enable (scan_en),
    .rst_n       (core_rst_n),
    .gated_clk   (baseline_clk));

  always_ff @(posedge baseline_clk)
    baseline <= record_baseline;

  baseline_clock_idle: assert property (
    @(posedge baseline_clk) core_rst_n && !scan_en |-> first_q[CAPTURE-1]);

  // Select the lanes of this step
  if (LANES == 8) begin : g_full
    assign lane_sample = ring_data;
  end else begin : g_half
    logic [CAPTURE:1] half_q;

    always_ff @(posedge clk)
      half_q <= {half_q[CAPTURE-1:1], step_half};

    assign lane_sample = half_q[CAPTURE] ? ring_data[LANES*16 +: LANES*16] : ring_data[0 +: LANES*16];
  end

  // Subtract the baseline
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign difference[17*lane +: 17] = {lane_sample[16*lane + 15], lane_sample[16*lane +: 16]} - {baseline[15], baseline};
  end

  // Gate the data stages while no step is in them
  assign data_enable = valid_q[CAPTURE] | valid_q[CAPTURE+1] | valid_q[CAPTURE+2];

  ppu_clock_gate u_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .rst_n       (core_rst_n),
    .gated_clk   (data_clk));

  always_ff @(posedge data_clk) begin
    difference_q <= difference;
    broadcast_q <= difference_q;
    north_q <= broadcast_q;
    south_q <= broadcast_q;
  end

  assign north_valid = valid_q[DEPTH];
  assign north_first = first_q[DEPTH];
  assign north_last = last_q[DEPTH];
  assign north_sample = north_q;

  // Copy the shift to each slice through two stages, as its nets load whole barrel shifters.
  // The shift changes only while no record is in flight, so the delay is never seen.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      shift_q <= '0;
      slice_shift <= '0;
    end else begin
      shift_q <= coef_shift;
      slice_shift <= {4{shift_q}};
    end
  end

  assign south_valid = valid_q[DEPTH];
  assign south_first = first_q[DEPTH];
  assign south_last = last_q[DEPTH];
  assign south_sample = south_q;

  // Check that the data clock gives an edge only while a step is in the capture, difference or
  // broadcast stage. The gate latches its enable while clk is low, so the values sampled at the
  // gated edge are the ones it saw.
  data_clock_idle: assert property (
    @(posedge data_clk) core_rst_n && !scan_en |-> valid_q[CAPTURE] || valid_q[CAPTURE+1] || valid_q[CAPTURE+2]);

endmodule
