// Basis store

module ppu_basis #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   port_rst_n,
  input  logic                   mode_rst_n,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // Read request from the sequencer
  input  logic                   read_en,
  input  logic [8:0]             read_addr,
  input  logic                   read_half,

  // Row write beats from ingest
  input  logic                   row_valid,
  input  logic [1:0]             row_beat,
  input  logic                   row_commit,
  input  logic [8:0]             row_addr,
  input  logic [127:0]           row_data,

  // Weights for the four slices, vector v at [v*LANES*12 +: LANES*12]
  output logic [4*LANES*12-1:0]  weight,

  // BIST access, targets 8 to 13
  input  logic                   bist_mode,
  input  logic [5:0]             bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [8:0]             bist_addr,
  input  logic [63:0]            bist_din,
  input  logic [63:0]            bist_mask,
  output logic [383:0]           bank_data);

  localparam int BANKS = 6;

  logic row_write;

  // Write the row once its third beat arrives with tlast
  assign row_write = row_valid && row_commit;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic [8:0]  addr_q;
    logic [63:0] din_q;
    logic        din_load;
    logic        din_clk;

    // Stage every macro input beside its bank, so nothing lies between register and pin.
    // Writes come only while no record is in flight, so they never meet a read.
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        men_q <= 1'b0;
        wen_q <= 1'b0;
        ren_q <= 1'b0;
      end else begin
        men_q <= read_en || row_write;
        wen_q <= row_write;
        ren_q <= read_en;
      end
    end

    always_ff @(posedge clk) begin
      addr_q <= row_write ? row_addr : read_addr;
    end

    // Collect the bank's part of the row from the beat that carries it
    // Rows arrive only in configuration packets, so the write data has a
    // clock of its own that runs on that beat alone.
    assign din_load = row_valid && row_beat == 2'(bank / 2 + 1);

    ppu_clock_gate u_din_gate (
      .clk         (clk),
      .enable      (din_load),
      .test_enable (scan_en),
      .rst_n       (core_rst_n),
      .gated_clk   (din_clk));

    always_ff @(posedge din_clk)
      din_q <= row_data[64*(bank % 2) +: 64];

    // Check that the write data clock gives an edge only on the bank's beat
    din_clock_idle: assert property (
      @(posedge din_clk) core_rst_n && !scan_en |-> din_load);

    ppu_sram_1p u_bank (
      .clk        (clk),
      .port_rst_n (port_rst_n),
      .mode_rst_n (mode_rst_n),
      .scan_en    (scan_en),
      .men        (men_q),
      .wen        (wen_q),
      .ren        (ren_q),
      .addr       (addr_q),
      .din        (din_q),
      .bist_mode  (bist_mode),
      .bist_men   (bist_men[bank]),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_din   (bist_din),
      .bist_mask  (bist_mask),
      .dout       (bank_data[64*bank +: 64]));
  end

  // Pick the lanes of this step, half a row at four lanes
  if (LANES == 8) begin : g_full
    for (genvar vector = 0; vector < 4; vector++) begin : g_vector
      assign weight[vector*96 +: 96] = bank_data[vector*96 +: 96];
    end
  end else begin : g_half
    logic [2:0] half_q;

    // Delay the half select to the capture flops
    always_ff @(posedge clk)
      half_q <= {half_q[1:0], read_half};

    for (genvar vector = 0; vector < 4; vector++) begin : g_vector
      assign weight[vector*LANES*12 +: LANES*12] = half_q[2] ? bank_data[vector*96 + LANES*12 +: LANES*12] : bank_data[vector*96 +: LANES*12];
    end
  end

endmodule
