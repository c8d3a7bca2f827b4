// Projection sequencer

module ppu_sequencer #(
  parameter int LANES = 8,
  parameter int RESULT_SLOTS = 2
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Oldest complete record from ingest
  input  logic        head_valid,
  input  logic [1:0]  head_slot,
  input  logic [1:0]  head_set,
  input  logic [15:0] head_baseline,
  output logic        head_start,
  output logic        release_valid,
  output logic [1:0]  release_slot,
  output logic        pipeline_idle,

  // Event sent, from the formatter
  input  logic        credit_return,

  // Ring read
  output logic        ring_read_en,
  output logic [8:0]  ring_read_addr,

  // Basis read, three cycles after the ring read
  output logic        basis_read_en,
  output logic [8:0]  basis_read_addr,
  output logic        basis_read_half,

  // Step tags, in the cycle of the ring read
  output logic        step_valid,
  output logic        step_first,
  output logic        step_last,
  output logic        step_half,
  output logic [15:0] record_baseline,

  // Record start, to the energy unit
  output logic        start_valid,
  output logic [1:0]  start_slot,
  output logic [1:0]  start_set,
  output logic [15:0] start_baseline);

  localparam int STEPS = 1024 / LANES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int CREDIT_BITS = $clog2(RESULT_SLOTS + 1);
  localparam int BASIS_DELAY = 3;

  logic                   active;
  logic [STEP_BITS-1:0]   step;
  logic [1:0]             slot;
  logic [1:0]             set_select;
  logic                   last_step;
  logic                   start;
  logic [CREDIT_BITS-1:0] credits;
  logic [1:0]             credit_q;
  logic [6:0]             row;
  logic                   read_now;
  logic [BASIS_DELAY-1:0] basis_en_q;
  logic [8:0]             basis_addr_q [BASIS_DELAY];
  logic [BASIS_DELAY-1:0] basis_half_q;

  assign last_step = step == STEP_BITS'(STEPS - 1);

  // Start the oldest record once its set is known and a result slot is free
  assign start = head_valid && credits != '0 && (!active || last_step);
  assign head_start = start;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      step <= '0;
    end else if (start) begin
      active <= 1'b1;
      step <= '0;
    end else if (active && last_step) begin
      active <= 1'b0;
    end else if (active) begin
      step <= step + 1'b1;
    end
  end

  // Gate the record's registers, which load once per record
  logic record_clk;

  ppu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .rst_n       (core_rst_n),
    .gated_clk   (record_clk));

  always_ff @(posedge record_clk) begin
    slot <= head_slot;
    set_select <= head_set;
    record_baseline <= head_baseline;
  end

  // Check that the record clock gives an edge only when a record starts
  record_clock_idle: assert property (
    @(posedge record_clk) core_rst_n && !scan_en |-> start);

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      start_valid <= 1'b0;
    else
      start_valid <= start;
  end

  assign start_slot = slot;
  assign start_set = set_select;
  assign start_baseline = record_baseline;

  // Free the ring slot with its last read
  assign release_valid = active && last_step;
  assign release_slot = slot;

  // Bring the credit back across the die
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      credit_q <= '0;
    else
      credit_q <= {credit_q[0], credit_return};
  end

  // Count free result slots
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      credits <= CREDIT_BITS'(RESULT_SLOTS);
    else if (start && !credit_q[1])
      credits <= credits - 1'b1;
    else if (!start && credit_q[1])
      credits <= credits + 1'b1;
  end

  assign pipeline_idle = !active && credits == CREDIT_BITS'(RESULT_SLOTS);

  // Read each row once, and hold it for two steps at four lanes
  if (LANES == 8) begin : g_full
    assign row = step;
    assign read_now = active;
    assign step_half = 1'b0;
  end else begin : g_half
    assign row = step[STEP_BITS-1:1];
    assign read_now = active && !step[0];
    assign step_half = step[0];
  end

  assign ring_read_en = read_now;
  assign ring_read_addr = {slot, row};

  assign step_valid = active;
  assign step_first = active && step == '0;
  assign step_last = active && last_step;

  // Delay the basis read to meet the samples at the slices
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      basis_en_q <= '0;
    else
      basis_en_q <= {basis_en_q[BASIS_DELAY-2:0], read_now};
  end

  always_ff @(posedge clk) begin
    basis_addr_q[0] <= {set_select, row};
    basis_half_q[0] <= step_half;
    for (int stage = 1; stage < BASIS_DELAY; stage++) begin
      basis_addr_q[stage] <= basis_addr_q[stage-1];
      basis_half_q[stage] <= basis_half_q[stage-1];
    end
  end

  assign basis_read_en = basis_en_q[BASIS_DELAY-1];
  assign basis_read_addr = basis_addr_q[BASIS_DELAY-1];
  assign basis_read_half = basis_half_q[BASIS_DELAY-1];

endmodule
