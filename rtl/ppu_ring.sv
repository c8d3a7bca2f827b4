// Record ring

module ppu_ring (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         mode_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Write port from ingest
  input  logic         write_en,
  input  logic [8:0]   write_addr,
  input  logic [127:0] write_data,

  // Read port from the sequencer
  input  logic         read_en,
  input  logic [8:0]   read_addr,
  output logic [127:0] read_data,

  // BIST access, targets 0 to 3 on port A and 4 to 7 on port B
  input  logic         bist_mode,
  input  logic [7:0]   bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [31:0]  bist_din,
  input  logic [31:0]  bist_mask,
  output logic [127:0] bist_port_a_data);

  localparam int BANKS = 4;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        write_en_q;
    logic [8:0]  write_addr_q;
    logic [31:0] write_data_q;
    logic        read_en_q;
    logic [8:0]  read_addr_q;

    // Stage the addresses beside each bank
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        write_en_q <= 1'b0;
        read_en_q <= 1'b0;
      end else begin
        write_en_q <= write_en;
        read_en_q <= read_en;
      end
    end

    always_ff @(posedge clk) begin
      write_addr_q <= write_addr;
      write_data_q <= write_data[32*bank +: 32];
      read_addr_q <= read_addr;
    end

    ppu_sram_2p u_bank (
      .clk        (clk),
      .port_rst_n (port_rst_n),
      .mode_rst_n (mode_rst_n),
      .scan_en    (scan_en),
      .a_men      (write_en_q),
      .a_wen      (write_en_q),
      .a_ren      (1'b0),
      .a_addr     (write_addr_q),
      .a_din      (write_data_q),
      .b_men      (read_en_q),
      .b_wen      (1'b0),
      .b_ren      (read_en_q),
      .b_addr     (read_addr_q),
      .b_din      (32'd0),
      .bist_mode  (bist_mode),
      .bist_a_men (bist_men[bank]),
      .bist_b_men (bist_men[BANKS + bank]),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_din   (bist_din),
      .bist_mask  (bist_mask),
      .a_dout     (bist_port_a_data[32*bank +: 32]),
      .b_dout     (read_data[32*bank +: 32]));
  end

endmodule
