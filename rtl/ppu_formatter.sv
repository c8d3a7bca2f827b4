// Event formatter

module ppu_formatter #(
  parameter int RESULT_SLOTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Finished result from the energy unit
  input  logic         result_valid,
  input  logic [8:0]   result_pixel,
  input  logic [47:0]  result_timestamp,
  input  logic [15:0]  result_baseline,
  input  logic [127:0] result_coef,
  input  logic         result_coef_sat,
  input  logic [23:0]  result_energy,
  input  logic         result_energy_sat,
  input  logic [1:0]   result_set,

  // Drop counts from ingest
  input  logic [1:0]   malformed_pulse,
  input  logic         discard_pulse,

  // Event sent
  output logic         credit_return,

  // Event stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready);

  localparam int EVENT_BITS = 229;
  localparam int POINTER_BITS = $clog2(RESULT_SLOTS);

  logic [EVENT_BITS-1:0]   fifo [RESULT_SLOTS];
  logic [POINTER_BITS-1:0] fifo_write;
  logic [POINTER_BITS-1:0] fifo_read;
  logic [POINTER_BITS:0]   fifo_count;
  logic                    fifo_pop;
  logic [EVENT_BITS-1:0]   event_word;
  logic [EVENT_BITS-1:0]   head;
  logic [1:0]              beat;
  logic [63:0]             beat_data;
  logic                    load;
  logic                    offer;
  logic [1:0]              malformed_q [3];
  logic [8:0]              malformed_sum;
  logic [2:0]              discard_q;
  logic                    restart;
  logic [7:0]              malformed_count;
  logic [7:0]              discard_count;

  // Store the event without its constant and count fields
  assign event_word = {result_set, result_baseline, result_energy_sat, result_coef_sat, result_energy, result_coef, result_timestamp, result_pixel};

  // Queue finished events, one for each result slot
  // Each slot has a clock of its own, which runs only in the cycle that
  // writes it, because an event stays for hundreds of cycles.
  for (genvar slot = 0; slot < RESULT_SLOTS; slot++) begin : g_slot
    logic                  slot_write;
    logic                  slot_clk;
    logic [EVENT_BITS-1:0] slot_word;

    assign slot_write = result_valid && fifo_write == POINTER_BITS'(slot);

    ppu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .rst_n       (core_rst_n),
      .gated_clk   (slot_clk));

    always_ff @(posedge slot_clk)
      slot_word <= event_word;

    assign fifo[slot] = slot_word;

    // Check that the slot's clock gives an edge only when the slot is written
    slot_clock_idle: assert property (
      @(posedge slot_clk) core_rst_n && !scan_en |-> slot_write);
  end

  assign head = fifo[fifo_read];

  // Pick the next beat and fill in the counts on beat 3
  always_comb begin
    case (beat)
      2'd0: beat_data = {head[56:9], 7'd0, head[8:0]};
      2'd1: beat_data = head[120:57];
      2'd2: beat_data = head[184:121];
      default: beat_data = {discard_count, malformed_count, head[226:211], 4'd0, head[228:227], head[210:185]};
    endcase
  end

  // Load the output stage whenever it is empty or the consumer takes its beat
  assign load = !m_axis_tvalid || m_axis_tready;
  assign offer = fifo_count != '0;
  assign fifo_pop = load && offer && beat == 2'd3;

  // The pin's own reset withdraws the offer in the cycle after it is sampled low
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n)
      m_axis_tvalid <= 1'b0;
    else if (load)
      m_axis_tvalid <= offer && core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      m_axis_tuser <= beat == 2'd0;
      m_axis_tlast <= beat == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      m_axis_tdata <= beat_data;
  end

  // Step through the beats of the head event
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      beat <= 2'd0;
    else if (load && offer)
      beat <= beat + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (result_valid)
        fifo_write <= fifo_write + 1'b1;
      if (fifo_pop)
        fifo_read <= fifo_read + 1'b1;
      if (result_valid && !fifo_pop)
        fifo_count <= fifo_count + 1'b1;
      else if (!result_valid && fifo_pop)
        fifo_count <= fifo_count - 1'b1;
    end
  end

  // Return the result slot once beat 3 has gone
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      credit_return <= 1'b0;
    else
      credit_return <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
  end

  // Bring the drop pulses north in two stages, and keep one more for the restart
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      malformed_q[0] <= '0;
      malformed_q[1] <= '0;
      malformed_q[2] <= '0;
      discard_q <= '0;
      restart <= 1'b0;
    end else begin
      malformed_q[0] <= malformed_pulse;
      malformed_q[1] <= malformed_q[0];
      malformed_q[2] <= malformed_q[1];
      discard_q <= {discard_q[1:0], discard_pulse};
      restart <= fifo_pop;
    end
  end

  // Saturate the malformed count, which can take two drops in one cycle
  assign malformed_sum = {1'b0, malformed_count} + {7'd0, malformed_q[1]};

  // Restart the counts in the cycle after beat 3 is loaded, keeping the drop counted at the load edge.
  // The restart waits a cycle to keep m_axis_tready out of the counters.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      malformed_count <= '0;
      discard_count <= '0;
    end else if (restart) begin
      malformed_count <= {6'd0, malformed_q[1]} + {6'd0, malformed_q[2]};
      discard_count <= {7'd0, discard_q[1]} + {7'd0, discard_q[2]};
    end else begin
      malformed_count <= malformed_sum[8] ? 8'hff : malformed_sum[7:0];
      if (discard_q[1] && discard_count != 8'hff)
        discard_count <= discard_count + 1'b1;
    end
  end

endmodule
