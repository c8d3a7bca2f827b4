// BIST unit and ring pair

module bist_harness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_en,
  input  logic         bist_req,
  input  logic [3:0]   bist_target,
  input  logic [8:0]   bist_addr,
  input  logic         bist_write,
  input  logic [63:0]  bist_wdata,
  input  logic [63:0]  bist_wmask,
  input  logic         stopped,
  input  logic         drained,
  input  logic         write_en,
  input  logic [8:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         read_en,
  input  logic [8:0]   read_addr,
  input  logic [383:0] basis_data,
  input  logic [127:0] map_data);

  logic         bist_active_gold, bist_active_mutant;
  logic [63:0]  bist_rdata_gold, bist_rdata_mutant;
  logic         bist_rvalid_gold, bist_rvalid_mutant;
  logic         hold_gold, hold_mutant;
  logic         entered_gold, entered_mutant;
  logic         ring_mode_gold, ring_mode_mutant;
  logic [127:0] read_data_gold, read_data_mutant;

  // Distribute the reset as the block does
  logic [2:0] stage = 3'd0;

  always @(posedge clk)
    stage <= {stage[1:0], rst_n};

  pair u_pair (
    .clk(clk), .rst_n(rst_n), .port_rst_n(stage[0]), .mode_rst_n(stage[1]), .core_rst_n(stage[2]), .scan_en(1'b0),
    .bist_en(bist_en), .bist_req(bist_req), .bist_target(bist_target), .bist_addr(bist_addr),
    .bist_write(bist_write), .bist_wdata(bist_wdata), .bist_wmask(bist_wmask),
    .stopped(stopped), .drained(drained),
    .write_en(write_en), .write_addr(write_addr), .write_data(write_data),
    .read_en(read_en), .read_addr(read_addr), .basis_data(basis_data), .map_data(map_data),
    .bist_active_gold(bist_active_gold), .bist_active_mutant(bist_active_mutant),
    .bist_rdata_gold(bist_rdata_gold), .bist_rdata_mutant(bist_rdata_mutant),
    .bist_rvalid_gold(bist_rvalid_gold), .bist_rvalid_mutant(bist_rvalid_mutant),
    .hold_gold(hold_gold), .hold_mutant(hold_mutant),
    .entered_gold(entered_gold), .entered_mutant(entered_mutant),
    .ring_mode_gold(ring_mode_gold), .ring_mode_mutant(ring_mode_mutant),
    .read_data_gold(read_data_gold), .read_data_mutant(read_data_mutant));

  // Track the reset, the mode and the functional reads
  logic       started = 1'b0;
  logic [2:0] low_run = 3'd0;
  logic [2:0] core_low = 3'd0;
  logic [3:0] mode_history = 4'd0;
  logic [2:0] read_history = 3'd0;
  logic       settled = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    core_low <= {core_low[1:0], !stage[2]};
    mode_history <= {mode_history[2:0], ring_mode_gold};
    read_history <= rst_n ? {read_history[1:0], read_en} : 3'd0;
    if (!hold_gold)
      settled <= 1'b0;
    else if (drained)
      settled <= 1'b1;
    if (rst_n)
      low_run <= 3'd0;
    else if (low_run != 3'd7)
      low_run <= low_run + 3'd1;
  end

  always @* begin
    // Start in reset, and hold every reset for at least four edges
    if (!started || (low_run != 3'd0 && low_run < 3'd4))
      assume (!rst_n);

    // Clear the functional ports with the core reset, as ingest and the sequencer do
    if (!started || core_low[0])
      assume (!write_en && !read_en);

    // Use the functional ports only until ingest and the sequencer report them idle, which the
    // BIST unit waits for before it switches the ring
    if (write_en || read_en)
      assume (!ring_mode_gold && mode_history == 4'd0 && !settled && !(hold_gold && drained));
  end

  // Compare the handshakes in every cycle, the data with their valid
  always @* begin
    if (started) begin
      assert (bist_active_gold == bist_active_mutant && bist_rvalid_gold == bist_rvalid_mutant);
      assert (hold_gold == hold_mutant && entered_gold == entered_mutant && ring_mode_gold == ring_mode_mutant);
      if (bist_rvalid_gold)
        assert (bist_rdata_gold == bist_rdata_mutant);
      // A reset before the sample path takes the data clears its valid bit
      if (read_history[2] && rst_n)
        assert (read_data_gold == read_data_mutant);
    end
  end

endmodule
