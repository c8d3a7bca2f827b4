// Energy unit

module ppu_energy #(
  parameter int RESULT_SLOTS = 2
) (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         mode_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Descriptor and configuration bus from ingest
  input  logic         bus_valid,
  input  logic [1:0]   bus_op,
  input  logic [8:0]   bus_addr,
  input  logic [1:0]   bus_slot,
  input  logic         bus_generation,
  input  logic [127:0] bus_data,

  // Set select back to ingest
  output logic         set_valid,
  output logic [1:0]   set_slot,
  output logic         set_generation,
  output logic [1:0]   set_select,

  // Record start from the sequencer
  input  logic         start_valid,
  input  logic [1:0]   start_slot,
  input  logic [1:0]   start_set,
  input  logic [15:0]  start_baseline,

  // Coefficients from the four slices
  input  logic [3:0]   coef_valid,
  input  logic [127:0] coef,
  input  logic [3:0]   coef_sat,

  // Finished result to the formatter
  output logic         result_valid,
  output logic [8:0]   result_pixel,
  output logic [47:0]  result_timestamp,
  output logic [15:0]  result_baseline,
  output logic [127:0] result_coef,
  output logic         result_coef_sat,
  output logic [23:0]  result_energy,
  output logic         result_energy_sat,
  output logic [1:0]   result_set,

  // BIST access, targets 14 and 15
  input  logic         bist_mode,
  input  logic [1:0]   bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_mask,
  output logic [127:0] map_data);

  localparam logic [1:0] OP_HEADER = 2'd1;
  localparam logic [1:0] OP_MAP = 2'd2;
  localparam int SLOTS = 4;
  localparam int MAP_BITS = 120;
  localparam int QUEUE_BITS = $clog2(RESULT_SLOTS);

  logic [1:0]             bus_q_valid;
  logic [1:0]             bus_q_op [2];
  logic [8:0]             bus_q_addr [2];
  logic [1:0]             bus_q_slot [2];
  logic                   bus_q_generation [2];
  logic [127:0]           bus_q_data [2];
  logic                   header_now;
  logic [2:1]             lookup_valid;
  logic [1:0]             lookup_slot [2:1];
  logic                   lookup_generation [2:1];
  logic [8:0]             table_pixel [SLOTS];
  logic [47:0]            table_timestamp [SLOTS];
  logic [MAP_BITS-1:0]    table_map [SLOTS];
  logic [1:0]             start_q_valid;
  logic [1:0]             start_q_slot [2];
  logic [15:0]            start_q_baseline [2];
  logic [8:0]             queue_pixel [RESULT_SLOTS];
  logic [47:0]            queue_timestamp [RESULT_SLOTS];
  logic [15:0]            queue_baseline [RESULT_SLOTS];
  logic [MAP_BITS-1:0]    queue_map [RESULT_SLOTS];
  logic [1:0]             queue_set [RESULT_SLOTS];
  logic [QUEUE_BITS-1:0]  queue_write;
  logic [QUEUE_BITS-1:0]  queue_read;
  logic [1:0]             coef_q_valid;
  logic [127:0]           coef_q [2];
  logic [3:0]             coef_q_sat [2];
  logic [127:0]           coef_hold;
  logic                   coef_sat_hold;
  logic [MAP_BITS-1:0]    entry;
  logic                   calc_valid;
  logic                   bus_taken;
  logic                   data_enable;
  logic                   data_clk;

  assign bus_taken = bus_valid && (bus_op == OP_HEADER || bus_op == OP_MAP);

  // Gate the descriptor, queue and coefficient data while none of their valid bits is set
  assign data_enable = bus_taken || bus_q_valid != '0 || lookup_valid != '0 || start_valid || start_q_valid != '0 || coef_valid != '0 || coef_q_valid != '0;

  ppu_clock_gate u_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .rst_n       (core_rst_n),
    .gated_clk   (data_clk));

  // Bring the bus north in two stages
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      bus_q_valid <= '0;
    else
      bus_q_valid <= {bus_q_valid[0], bus_taken};
  end

  always_ff @(posedge data_clk) begin
    bus_q_op[0] <= bus_op;
    bus_q_addr[0] <= bus_addr;
    bus_q_slot[0] <= bus_slot;
    bus_q_generation[0] <= bus_generation;
    bus_q_data[0] <= bus_data;
    bus_q_op[1] <= bus_q_op[0];
    bus_q_addr[1] <= bus_q_addr[0];
    bus_q_slot[1] <= bus_q_slot[0];
    bus_q_generation[1] <= bus_q_generation[0];
    bus_q_data[1] <= bus_q_data[0];
  end

  assign header_now = bus_q_valid[1] && bus_q_op[1] == OP_HEADER;

  // Map banks M0 and M1, each with its enables decoded into its own registers
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic men_q;
    logic wen_q;
    logic ren_q;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        men_q <= 1'b0;
        wen_q <= 1'b0;
        ren_q <= 1'b0;
      end else begin
        men_q <= bus_q_valid[0];
        wen_q <= bus_q_valid[0] && bus_q_op[0] == OP_MAP;
        ren_q <= bus_q_valid[0] && bus_q_op[0] == OP_HEADER;
      end
    end

    ppu_sram_1p u_bank (
      .clk        (clk),
      .port_rst_n (port_rst_n),
      .mode_rst_n (mode_rst_n),
      .scan_en    (scan_en),
      .men        (men_q),
      .wen        (wen_q),
      .ren        (ren_q),
      .addr       (bus_q_addr[1]),
      .din        (bus_q_data[1][64*bank +: 64]),
      .bist_mode  (bist_mode),
      .bist_men   (bist_men[bank]),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_din   (bist_din),
      .bist_mask  (bist_mask),
      .dout       (map_data[64*bank +: 64]));
  end

  // Follow each lookup to the capture flops
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      lookup_valid <= '0;
    else
      lookup_valid <= {lookup_valid[1], header_now};
  end

  always_ff @(posedge data_clk) begin
    lookup_slot[1] <= bus_q_slot[1];
    lookup_generation[1] <= bus_q_generation[1];
    lookup_slot[2] <= lookup_slot[1];
    lookup_generation[2] <= lookup_generation[1];
  end

  // Fill the slot's descriptor, so a later header into the slot overwrites a dropped one
  always_ff @(posedge data_clk) begin
    if (header_now) begin
      table_pixel[bus_q_slot[1]] <= bus_q_addr[1];
      table_timestamp[bus_q_slot[1]] <= bus_q_data[1][47:0];
    end
    if (lookup_valid[2])
      table_map[lookup_slot[2]] <= map_data[MAP_BITS-1:0];
  end

  // Return the set select with the slot's generation
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      set_valid <= 1'b0;
    else
      set_valid <= lookup_valid[2];
  end

  always_ff @(posedge clk) begin
    set_slot <= lookup_slot[2];
    set_generation <= lookup_generation[2];
    set_select <= map_data[121:120];
  end

  // Bring the record start north in two stages
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      start_q_valid <= '0;
    else
      start_q_valid <= {start_q_valid[0], start_valid};
  end

  always_ff @(posedge data_clk) begin
    start_q_slot[0] <= start_slot;
    start_q_baseline[0] <= start_baseline;
    start_q_slot[1] <= start_q_slot[0];
    start_q_baseline[1] <= start_q_baseline[0];
  end

  // Copy the descriptor into the in-flight queue at record start
  // The sequencer holds the record's basis set from its start until the next
  // start, a whole record later, so start_set is still this record's here.
  always_ff @(posedge data_clk) begin
    if (start_q_valid[1]) begin
      queue_pixel[queue_write] <= table_pixel[start_q_slot[1]];
      queue_timestamp[queue_write] <= table_timestamp[start_q_slot[1]];
      queue_baseline[queue_write] <= start_q_baseline[1];
      queue_map[queue_write] <= table_map[start_q_slot[1]];
      queue_set[queue_write] <= start_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (start_q_valid[1])
        queue_write <= queue_write + 1'b1;
      if (calc_valid)
        queue_read <= queue_read + 1'b1;
    end
  end

  // Bring the coefficients around the spine in two stages
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      coef_q_valid <= '0;
    else
      coef_q_valid <= {coef_q_valid[0], &coef_valid};
  end

  always_ff @(posedge data_clk) begin
    coef_q[0] <= coef;
    coef_q_sat[0] <= coef_sat;
    coef_q[1] <= coef_q[0];
    coef_q_sat[1] <= coef_q_sat[0];
  end

  // Hold the coefficients for the event while the energy is formed
  always_ff @(posedge data_clk) begin
    if (coef_q_valid[1]) begin
      coef_hold <= coef_q[1];
      coef_sat_hold <= |coef_q_sat[1];
    end
  end

  // Register the head entry, which settled long before its coefficients arrive.
  // The gate opens for the two coefficient stages, so the entry is refreshed before in_valid.
  always_ff @(posedge data_clk)
    entry <= queue_map[queue_read];

  ppu_energy_calc u_calc (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (coef_q_valid[1]),
    .a0         (coef_q[1][31:0]),
    .a1         (coef_q[1][63:32]),
    .a2         (coef_q[1][95:64]),
    .a3         (coef_q[1][127:96]),
    .w1         (entry[15:0]),
    .w2         (entry[31:16]),
    .w3         (entry[47:32]),
    .k0         (entry[65:48]),
    .k1         (entry[83:66]),
    .k2         (entry[101:84]),
    .k3         (entry[119:102]),
    .out_valid  (calc_valid),
    .energy     (result_energy),
    .energy_sat (result_energy_sat));

  // Hand the finished event to the formatter
  assign result_valid = calc_valid;
  assign result_pixel = queue_pixel[queue_read];
  assign result_timestamp = queue_timestamp[queue_read];
  assign result_baseline = queue_baseline[queue_read];
  assign result_coef = coef_hold;
  assign result_coef_sat = coef_sat_hold;
  assign result_set = queue_set[queue_read];

  // Check that the data clock gives an edge only while a descriptor, a record start or a
  // coefficient set is in one of its stages. The gate latches its enable while clk is low,
  // so the values sampled at the gated edge are the ones it saw.
  data_clock_idle: assert property (
    @(posedge data_clk) core_rst_n && !scan_en |->
      (bus_valid && (bus_op == OP_HEADER || bus_op == OP_MAP)) || |bus_q_valid || |lookup_valid
      || start_valid || |start_q_valid || |coef_valid || |coef_q_valid);

endmodule
