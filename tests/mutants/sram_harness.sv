// SRAM wrapper pair behind the reset distribution

module sram_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_mask);

  logic [63:0] dout_gold, dout_mutant;

  // Distribute the reset as the block does
  logic [2:0] stage = 3'd0;

  always @(posedge clk)
    stage <= {stage[1:0], rst_n};

  pair u_pair (
    .clk(clk), .port_rst_n(stage[0]), .mode_rst_n(stage[1]), .scan_en(1'b0),
    .men(men), .wen(wen), .ren(ren), .addr(addr), .din(din),
    .bist_mode(bist_mode), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din(bist_din), .bist_mask(bist_mask),
    .dout_gold(dout_gold), .dout_mutant(dout_mutant));

  // Track the reset and the mode
  logic       started = 1'b0;
  logic [2:0] low_run = 3'd0;
  logic [2:0] core_low = 3'd0;
  logic [2:0] mode_run = 3'd0;
  logic       mode_before = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    core_low <= {core_low[1:0], !stage[2]};
    mode_before <= bist_mode;
    if (rst_n)
      low_run <= 3'd0;
    else if (low_run != 3'd7)
      low_run <= low_run + 3'd1;
    if (bist_mode != mode_before)
      mode_run <= 3'd0;
    else if (mode_run != 3'd7)
      mode_run <= mode_run + 3'd1;
  end

  always @* begin
    // Start in reset, and hold every reset for at least four edges
    if (!started || (low_run != 3'd0 && low_run < 3'd4))
      assume (!rst_n);

    // Clear the mode and both enables with the core reset, as their registers do
    if (!started || core_low[0])
      assume (!bist_mode && !men && !bist_men);

    // Use a port only two cycles after the mode has settled on it, as the BIST unit's guard does
    if (men)
      assume (!bist_mode && bist_mode == mode_before && mode_run >= 3'd2);
    if (bist_men)
      assume (bist_mode && bist_mode == mode_before && mode_run >= 3'd2);
  end

  // Compare the read data from the first edge on
  always @*
    if (started)
      assert (dout_gold == dout_mutant);

endmodule
