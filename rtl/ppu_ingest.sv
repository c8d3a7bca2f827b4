// Ingest and packet parser

module ppu_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Ingest stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Ring write port
  output logic         ring_write_en,
  output logic [8:0]   ring_write_addr,
  output logic [127:0] ring_write_data,

  // Descriptor and configuration bus
  output logic         bus_valid,
  output logic [1:0]   bus_op,
  output logic [1:0]   bus_beat,
  output logic         bus_commit,
  output logic [8:0]   bus_addr,
  output logic [1:0]   bus_slot,
  output logic         bus_generation,
  output logic [127:0] bus_data,

  // Set select returned by the energy map
  input  logic         set_valid,
  input  logic [1:0]   set_slot,
  input  logic         set_generation,
  input  logic [1:0]   set_select,

  // Oldest complete record, to the sequencer
  output logic         head_valid,
  output logic [1:0]   head_slot,
  output logic [1:0]   head_set,
  output logic [15:0]  head_baseline,
  input  logic         head_start,
  input  logic         release_valid,
  input  logic [1:0]   release_slot,
  input  logic         pipeline_idle,

  // Configuration
  output logic [3:0]   coef_shift,

  // Drop counts
  output logic [1:0]   malformed_pulse,
  output logic         discard_pulse,

  // Mode change handshake with BIST
  input  logic         hold,
  input  logic         entered,
  output logic         stopped,
  output logic         drained);

  localparam logic [3:0] TYPE_RECORD = 4'd1;
  localparam logic [3:0] TYPE_BASIS = 4'd2;
  localparam logic [3:0] TYPE_MAP = 4'd3;
  localparam logic [3:0] TYPE_CONTROL = 4'd4;

  localparam logic [1:0] OP_HEADER = 2'd1;
  localparam logic [1:0] OP_MAP = 2'd2;
  localparam logic [1:0] OP_BASIS = 2'd3;

  localparam int SLOTS = 4;
  localparam int IDLE_CUT = 16;
  localparam int BASELINE_BEATS = 32;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_FILLING,
    SLOT_READY,
    SLOT_READING
  } slot_t;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_PACKET,
    PARSE_SKIP
  } parse_t;

  // Input slice
  logic [127:0] entry_data [2];
  logic         entry_user [2];
  logic         entry_last [2];
  logic         entry_drop [2];
  logic [1:0]   slice_count;
  logic [1:0]   slice_count_next;
  logic [1:0]   fill_level;
  logic         push;
  logic         pop;
  logic         in_packet;
  logic         in_packet_next;
  logic         idle;
  logic [3:0]   idle_count;
  logic         quiet;
  logic         cut_header;
  logic         cut_pending;
  logic         cut_pending_next;
  logic         cut_applied;
  logic         incoming_config;
  logic         config_waiting;
  logic         config_waiting_next;
  logic         ready_next;

  // Head of the slice
  logic         head_present;
  logic [127:0] head_data;
  logic         head_user;
  logic         head_last;
  logic         head_drop;
  logic [3:0]   head_type;
  logic         head_is_config;
  logic         pixel_ok;
  logic         beat_is_last;

  // Parser state
  parse_t       parse_state;
  parse_t       parse_next;
  logic [3:0]   packet_type;
  logic         packet_kept;
  logic [7:0]   beat_count;
  logic [7:0]   last_beat;
  logic [8:0]   packet_addr;
  logic         run;
  logic         hold_q;
  logic         entered_q;

  // Parser actions
  logic         take_header;
  logic         cut;
  logic         start_packet;
  logic         keep_record;
  logic         allocate;
  logic         complete;
  logic         abandon;
  logic         malformed;
  logic         discarded;
  logic         ring_write;
  logic         emit_header;
  logic         emit_map;
  logic         emit_basis;
  logic         apply_control;

  // Ring slots
  slot_t        slot_state [SLOTS];
  logic         slot_generation [SLOTS];
  logic [1:0]   slot_set [SLOTS];
  logic         slot_set_known [SLOTS];
  logic [15:0]  slot_baseline [SLOTS];
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
  logic         all_free;
  logic [1:0]   set_q_valid;
  logic [1:0]   set_q_slot [2];
  logic         set_q_generation [2];
  logic [1:0]   set_q_select [2];

  // Baseline
  logic [2:0]   sum_valid;
  logic [2:0]   sum_first;
  logic [3:0]   sum_final;
  logic [16:0]  pair_sum [4];
  logic [16:0]  pair_sum_q [4];
  logic [17:0]  quad_sum_q [2];
  logic [18:0]  beat_sum_q;
  logic [23:0]  total;
  logic [15:0]  baseline;
  logic         sum_start;
  logic         sum_busy;
  logic         sum_clk;

  // Bus payload
  logic         bus_load;
  logic         bus_clk;

  // Take a beat whenever the slice has room left after this edge and the parser allows it
  assign push = s_axis_tvalid && s_axis_tready;
  assign slice_count_next = slice_count + {1'b0, push} - {1'b0, pop};
  assign fill_level = slice_count - {1'b0, pop};

  // Track packet boundaries at the pin, to stop at the next one for BIST
  // Under the BIST hold a packet in progress ends at the 16th edge in a row
  // at which s_axis_tready is high and s_axis_tvalid low: the builder has
  // stopped, so the packet is cut there, and its beats already in the slice
  // are dropped with it once the parser reaches the cut. A shorter pause is
  // a pause of the stream, and the packet goes on.
  // A header that transfers inside the packet in progress under the hold
  // ends that packet and opens none: it is marked in the slice, and the
  // parser drops it.
  assign idle = hold_q && in_packet && s_axis_tready && !s_axis_tvalid;
  assign quiet = idle && idle_count == 4'(IDLE_CUT - 1);
  assign cut_header = push && s_axis_tuser && hold_q && in_packet;
  assign in_packet_next = push ? !s_axis_tlast && !cut_header && (s_axis_tuser || in_packet) : in_packet && !quiet;
  assign cut_pending_next = quiet || (cut_pending && !cut_applied);

  // Drop ready right after a configuration header, and keep it low until the header is taken
  assign incoming_config = s_axis_tuser && (s_axis_tdata[3:0] == TYPE_BASIS || s_axis_tdata[3:0] == TYPE_MAP || s_axis_tdata[3:0] == TYPE_CONTROL);
  assign config_waiting_next = (push && incoming_config) || (config_waiting && !(pop && head_user && head_is_config));

  // The pin's own reset closes the port in the cycle after it is sampled low
  assign ready_next = rst_n && core_rst_n && slice_count_next != 2'd2 && !config_waiting_next && !(hold_q && !in_packet_next)
                      && !cut_pending_next;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      s_axis_tready <= 1'b0;
      slice_count <= '0;
      in_packet <= 1'b0;
      idle_count <= '0;
      cut_pending <= 1'b0;
      config_waiting <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
      slice_count <= slice_count_next;
      in_packet <= in_packet_next;
      idle_count <= idle ? idle_count + 1'b1 : '0;
      cut_pending <= cut_pending_next;
      config_waiting <= config_waiting_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && slice_count == 2'd2) begin
      entry_data[0] <= entry_data[1];
      entry_user[0] <= entry_user[1];
      entry_last[0] <= entry_last[1];
      entry_drop[0] <= entry_drop[1];
    end else if (push && fill_level == 2'd0) begin
      entry_data[0] <= s_axis_tdata;
      entry_user[0] <= s_axis_tuser;
      entry_last[0] <= s_axis_tlast;
      entry_drop[0] <= cut_header;
    end
    if (push && fill_level == 2'd1) begin
      entry_data[1] <= s_axis_tdata;
      entry_user[1] <= s_axis_tuser;
      entry_last[1] <= s_axis_tlast;
      entry_drop[1] <= cut_header;
    end
  end

  // Decode the head of the slice
  assign head_present = slice_count != 2'd0;
  assign head_data = entry_data[0];
  assign head_user = entry_user[0];
  assign head_last = entry_last[0];
  assign head_drop = entry_drop[0];
  assign head_type = head_data[3:0];
  assign head_is_config = head_type == TYPE_BASIS || head_type == TYPE_MAP || head_type == TYPE_CONTROL;
  assign pixel_ok = head_data[31:25] == '0;
  assign beat_is_last = beat_count + 1'b1 == last_beat;

  always_comb begin
    case (packet_type)
      TYPE_RECORD: last_beat = 8'd128;
      TYPE_BASIS: last_beat = 8'd3;
      default: last_beat = 8'd1;
    endcase
  end

  assign all_free = slot_state[0] == SLOT_FREE && slot_state[1] == SLOT_FREE && slot_state[2] == SLOT_FREE && slot_state[3] == SLOT_FREE;
  assign drained = all_free && pipeline_idle;
  // Take the BIST hold from across the die, without reset so that it holds from the first cycle after one
  always_ff @(posedge clk)
    hold_q <= hold;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      entered_q <= 1'b0;
    else
      entered_q <= entered;
  end

  assign stopped = hold_q && !in_packet && !cut_pending && slice_count == 2'd0 && parse_state == PARSE_HEADER;

  // Parse one beat a cycle
  always_comb begin
    pop = 1'b0;
    parse_next = parse_state;
    take_header = 1'b0;
    start_packet = 1'b0;
    keep_record = 1'b0;
    allocate = 1'b0;
    complete = 1'b0;
    abandon = 1'b0;
    cut = 1'b0;
    malformed = 1'b0;
    discarded = 1'b0;
    ring_write = 1'b0;
    emit_header = 1'b0;
    emit_map = 1'b0;
    emit_basis = 1'b0;
    apply_control = 1'b0;
    cut_applied = 1'b0;

    // Drop a packet cut under the BIST hold once its last beat has left the slice
    if (cut_pending && !head_present) begin
      cut_applied = 1'b1;
      if (parse_state == PARSE_PACKET) begin
        cut = 1'b1;
        abandon = packet_kept;
      end
      parse_next = PARSE_HEADER;
    end

    // Drop a header that cut the packet in progress under the BIST hold, and that packet with it
    if (head_present && head_drop) begin
      pop = 1'b1;
      malformed = 1'b1;
      if (parse_state == PARSE_PACKET) begin
        cut = 1'b1;
        abandon = packet_kept;
      end
      parse_next = PARSE_HEADER;
    end

    // Close the packet in progress
    if (head_present && !head_drop) begin
      case (parse_state)
        PARSE_HEADER: begin
          take_header = head_user;
          pop = !head_user;
        end
        PARSE_PACKET: begin
          if (head_user) begin
            cut = 1'b1;
            abandon = packet_kept;
            take_header = 1'b1;
            parse_next = PARSE_HEADER;
          end else begin
            pop = 1'b1;
            ring_write = packet_type == TYPE_RECORD && packet_kept;
            emit_basis = packet_type == TYPE_BASIS;
            if (beat_is_last && head_last) begin
              complete = packet_type == TYPE_RECORD && packet_kept;
              discarded = packet_type == TYPE_RECORD && !packet_kept;
              emit_map = packet_type == TYPE_MAP;
              parse_next = PARSE_HEADER;
            end else if (beat_is_last || head_last) begin
              malformed = 1'b1;
              abandon = packet_kept;
              parse_next = head_last ? PARSE_HEADER : PARSE_SKIP;
            end
          end
        end
        default: begin
          if (head_user) begin
            take_header = 1'b1;
            parse_next = PARSE_HEADER;
          end else begin
            pop = 1'b1;
            if (head_last)
              parse_next = PARSE_HEADER;
          end
        end
      endcase
    end

    // Start the next packet in the same cycle, so a header that cuts a record costs no beat
    if (take_header) begin
      if (head_type == TYPE_RECORD) begin
        if (!pixel_ok || head_last) begin
          pop = 1'b1;
          malformed = 1'b1;
          parse_next = head_last ? PARSE_HEADER : PARSE_SKIP;
        end else if (!run) begin
          pop = 1'b1;
          start_packet = 1'b1;
        end else if (slot_state[write_slot] == SLOT_FREE || abandon) begin
          pop = 1'b1;
          start_packet = 1'b1;
          keep_record = 1'b1;
          allocate = 1'b1;
          emit_header = 1'b1;
        end
      end else if (head_is_config) begin
        if (drained) begin
          pop = 1'b1;
          if (head_type == TYPE_CONTROL) begin
            apply_control = head_last;
            malformed = !head_last;
            parse_next = head_last ? PARSE_HEADER : PARSE_SKIP;
          end else if (head_type == TYPE_MAP && !pixel_ok) begin
            malformed = 1'b1;
            parse_next = head_last ? PARSE_HEADER : PARSE_SKIP;
          end else if (head_last) begin
            malformed = 1'b1;
          end else begin
            start_packet = 1'b1;
          end
        end
      end else begin
        pop = 1'b1;
        malformed = 1'b1;
        parse_next = head_last ? PARSE_HEADER : PARSE_SKIP;
      end
      if (start_packet)
        parse_next = PARSE_PACKET;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      parse_state <= PARSE_HEADER;
      packet_type <= '0;
      packet_kept <= 1'b0;
      beat_count <= '0;
    end else begin
      parse_state <= parse_next;
      if (start_packet) begin
        packet_type <= head_type;
        packet_kept <= keep_record;
        beat_count <= '0;
      end else if (pop && parse_state == PARSE_PACKET) begin
        beat_count <= beat_count + 1'b1;
      end
    end
  end

  // Keep the row or pixel address of a configuration packet
  always_ff @(posedge clk) begin
    if (start_packet)
      packet_addr <= head_type == TYPE_BASIS ? head_data[40:32] : head_data[24:16];
  end

  // Apply a control packet, and clear the run flag when the BIST port opens
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      run <= 1'b0;
      coef_shift <= '0;
    end else if (apply_control) begin
      run <= head_data[36];
      coef_shift <= head_data[35:32];
    end else if (entered_q) begin
      run <= 1'b0;
    end
  end

  // Write record beats into the ring
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      ring_write_en <= 1'b0;
    else
      ring_write_en <= ring_write;
  end

  always_ff @(posedge clk) begin
    if (ring_write) begin
      ring_write_addr <= {write_slot, beat_count[6:0]};
      ring_write_data <= head_data;
    end
  end

  // Send headers, map entries and basis rows north
  assign bus_load = emit_header || emit_map || emit_basis;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      bus_valid <= 1'b0;
    else
      bus_valid <= bus_load;
  end

  // Gate the payload, which loads once per header or configuration beat
  ppu_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (scan_en),
    .rst_n       (core_rst_n),
    .gated_clk   (bus_clk));

  always_ff @(posedge bus_clk) begin
    if (emit_header) begin
      bus_op <= OP_HEADER;
      bus_addr <= head_data[24:16];
      bus_data <= {80'd0, head_data[111:64]};
    end else if (emit_map) begin
      bus_op <= OP_MAP;
      bus_addr <= packet_addr;
      bus_data <= head_data;
    end else if (emit_basis) begin
      bus_op <= OP_BASIS;
      bus_addr <= packet_addr;
      bus_data <= head_data;
    end
    if (emit_basis) begin
      bus_beat <= beat_count[1:0] + 1'b1;
      bus_commit <= beat_is_last && head_last;
    end
    if (emit_header) begin
      bus_slot <= write_slot;
      bus_generation <= !slot_generation[write_slot];
    end
  end

  // Bring the set select back across the die
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      set_q_valid <= '0;
    else
      set_q_valid <= {set_q_valid[0], set_valid};
  end

  always_ff @(posedge clk) begin
    set_q_slot[0] <= set_slot;
    set_q_generation[0] <= set_generation;
    set_q_select[0] <= set_select;
    set_q_slot[1] <= set_q_slot[0];
    set_q_generation[1] <= set_q_generation[0];
    set_q_select[1] <= set_q_select[0];
  end

  // Track each ring slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        slot_state[slot] <= SLOT_FREE;
        slot_generation[slot] <= 1'b0;
        slot_set_known[slot] <= 1'b0;
      end else begin
        if (allocate && write_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_FILLING;
          slot_generation[slot] <= !slot_generation[slot];
        end else if (abandon && write_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_FREE;
        end else if (complete && write_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_READY;
        end else if (head_start && read_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_READING;
        end else if (release_valid && release_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_FREE;
        end

        // Take the set select only while the slot still holds the header that asked for it
        if (allocate && write_slot == 2'(slot))
          slot_set_known[slot] <= 1'b0;
        else if (set_q_valid[1] && set_q_slot[1] == 2'(slot) && set_q_generation[1] == slot_generation[slot])
          slot_set_known[slot] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (set_q_valid[1] && set_q_slot[1] == 2'(slot) && set_q_generation[1] == slot_generation[slot])
        slot_set[slot] <= set_q_select[1];
    end

    // Gate the slot's baseline, which loads once per record
    logic        baseline_load;
    logic        baseline_clk;
    logic [15:0] held_baseline;

    assign baseline_load = complete && write_slot == 2'(slot);

    ppu_clock_gate u_baseline_gate (
      .clk         (clk),
      .enable      (baseline_load),
      .test_enable (scan_en),
      .rst_n       (core_rst_n),
      .gated_clk   (baseline_clk));

    always_ff @(posedge baseline_clk)
      held_baseline <= baseline;

    assign slot_baseline[slot] = held_baseline;

    // Check that the baseline clock gives an edge only when the slot completes
    baseline_clock_idle: assert property (
      @(posedge baseline_clk) core_rst_n && !scan_en |-> baseline_load);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      if (complete)
        write_slot <= write_slot + 1'b1;
      if (head_start)
        read_slot <= read_slot + 1'b1;
    end
  end

  assign head_valid = slot_state[read_slot] == SLOT_READY && slot_set_known[read_slot];
  assign head_slot = read_slot;
  assign head_set = slot_set[read_slot];
  assign head_baseline = slot_baseline[read_slot];

  // Sum the eight samples of each of the first 32 beats as a registered tree
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_sum[pair] = {head_data[32*pair + 15], head_data[32*pair +: 16]} + {head_data[32*pair + 31], head_data[32*pair + 16 +: 16]};
  end

  assign sum_start = ring_write && beat_count < 8'(BASELINE_BEATS);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sum_valid <= '0;
      sum_final <= '0;
    end else begin
      sum_valid <= {sum_valid[1:0], sum_start};
      sum_final <= {sum_final[2:0], ring_write && beat_count == 8'(BASELINE_BEATS - 1)};
    end
  end

  always_ff @(posedge clk)
    sum_first <= {sum_first[1:0], beat_count == '0};

  // Gate the sum stages, which work only on the first beats of a record
  // The pairs load only on the beats that the baseline sums, since no
  // other stage reads them.
  assign sum_busy = sum_start || sum_valid != '0 || sum_final[3];

  ppu_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_busy),
    .test_enable (scan_en),
    .rst_n       (core_rst_n),
    .gated_clk   (sum_clk));

  always_ff @(posedge sum_clk) begin
    if (sum_start)
      pair_sum_q <= pair_sum;
    if (sum_valid[0]) begin
      quad_sum_q[0] <= {pair_sum_q[0][16], pair_sum_q[0]} + {pair_sum_q[1][16], pair_sum_q[1]};
      quad_sum_q[1] <= {pair_sum_q[2][16], pair_sum_q[2]} + {pair_sum_q[3][16], pair_sum_q[3]};
    end
    if (sum_valid[1])
      beat_sum_q <= {quad_sum_q[0][17], quad_sum_q[0]} + {quad_sum_q[1][17], quad_sum_q[1]};
  end

  // Accumulate, then round the sum of 256 samples half up by 8 bits
  always_ff @(posedge sum_clk) begin
    if (sum_valid[2])
      total <= (sum_first[2] ? 24'd0 : total) + {{5{beat_sum_q[18]}}, beat_sum_q};
  end

  always_ff @(posedge sum_clk) begin
    if (sum_final[3])
      baseline <= total[23:8] + {15'd0, total[7]};
  end

  // Check that the sum and payload clocks give an edge only when a stage loads
  sum_clock_idle: assert property (
    @(posedge sum_clk) core_rst_n && !scan_en |-> sum_busy);

  bus_clock_idle: assert property (
    @(posedge bus_clk) core_rst_n && !scan_en |-> bus_load);

  // Report drops to the formatter
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      malformed_pulse <= '0;
      discard_pulse <= 1'b0;
    end else begin
      malformed_pulse <= {1'b0, cut} + {1'b0, malformed};
      discard_pulse <= discarded;
    end
  end

endmodule
