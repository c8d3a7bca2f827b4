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

  logic         row_valid_q;
  logic [1:0]   row_beat_q;
  logic         row_commit_q;
  logic [8:0]   row_addr_q;
  logic [127:0] row_data_q;
  logic [255:0] row_buffer;
  logic [383:0] row_write_data;
  logic         row_write;

  // Stage the row beats beside the spine
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      row_valid_q <= 1'b0;
      row_commit_q <= 1'b0;
    end else begin
      row_valid_q <= row_valid;
      row_commit_q <= row_valid & row_commit;
    end
  end

  always_ff @(posedge clk) begin
    row_beat_q <= row_beat;
    row_addr_q <= row_addr;
    row_data_q <= row_data;
  end

  // Collect beats 1 and 2, and write the row with beat 3
  always_ff @(posedge clk) begin
    if (row_valid_q && row_beat_q == 2'd1)
      row_buffer[127:0] <= row_data_q;
    if (row_valid_q && row_beat_q == 2'd2)
      row_buffer[255:128] <= row_data_q;
  end

  assign row_write = row_commit_q;
  assign row_write_data = {row_data_q, row_buffer};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       read_en_q;
    logic [8:0] read_addr_q;
    logic       bank_men;
    logic [8:0] bank_addr;

    // Stage the read address beside each bank
    always_ff @(posedge clk) begin
      if (!core_rst_n)
        read_en_q <= 1'b0;
      else
        read_en_q <= read_en;
    end

    always_ff @(posedge clk)
      read_addr_q <= read_addr;

    // Writes come only while no record is in flight, so they never meet a read
    assign bank_men = read_en_q | row_write;
    assign bank_addr = row_write ? row_addr_q : read_addr_q;

    ppu_sram_1p u_bank (
      .clk        (clk),
      .port_rst_n (port_rst_n),
      .mode_rst_n (mode_rst_n),
      .scan_en    (scan_en),
      .men        (bank_men),
      .wen        (row_write),
      .ren        (read_en_q),
      .addr       (bank_addr),
      .din        (row_write_data[64*bank +: 64]),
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
