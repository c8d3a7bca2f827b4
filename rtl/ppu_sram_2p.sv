// Two-port SRAM wrapper

module ppu_sram_2p (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        mode_rst_n,
  input  logic        scan_en,

  // Functional port A
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,

  // Functional port B
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,

  // BIST ports, one enable for each
  input  logic        bist_mode,
  input  logic        bist_a_men,
  input  logic        bist_b_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_mask,

  // Read data from the capture flops
  output logic [31:0] a_dout,
  output logic [31:0] b_dout);

  logic        enable_allowed;
  logic        macro_a_men;
  logic        macro_b_men;
  logic        macro_bist_a_men;
  logic        macro_bist_b_men;
  logic        macro_bist_en;
  logic [31:0] macro_a_dout;
  logic [31:0] macro_b_dout;

  // Hold every enable low in the first reset stage and in scan shift
  assign enable_allowed = port_rst_n & ~scan_en;
  assign macro_a_men = a_men & enable_allowed;
  assign macro_b_men = b_men & enable_allowed;
  assign macro_bist_a_men = bist_a_men & enable_allowed;
  assign macro_bist_b_men = bist_b_men & enable_allowed;

  // Switch both ports to BIST one reset stage after the enables drop
  always_ff @(posedge clk) begin
    if (!mode_rst_n)
      macro_bist_en <= 1'b0;
    else
      macro_bist_en <= bist_mode;
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_a_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_mask),
    .B_CLK       (clk),
    .B_MEN       (macro_b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (macro_bist_en),
    .B_BIST_MEN  (macro_bist_b_men),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_din),
    .B_BIST_BM   (bist_mask));

  // Capture the read data straight at the pins, ungated and without reset
  always_ff @(posedge clk) begin
    a_dout <= macro_a_dout;
    b_dout <= macro_b_dout;
  end

  // Judge the guard from the first reset on, since the power-up state is random.
  // The flag serves only the assertion and has no load in the netlist.
  logic guard_armed;

  initial
    guard_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      guard_armed <= 1'b1;
  end

  // Check that BIST_EN changes only with the port's enables low on either side
  property bist_switch_guarded_a;
    @(posedge clk) guard_armed && $changed(macro_bist_en) |-> !$past(macro_a_men) && !$past(macro_bist_a_men) && !macro_a_men && !macro_bist_a_men;
  endproperty

  property bist_switch_guarded_b;
    @(posedge clk) guard_armed && $changed(macro_bist_en) |-> !$past(macro_b_men) && !$past(macro_bist_b_men) && !macro_b_men && !macro_bist_b_men;
  endproperty

  assert property (bist_switch_guarded_a);

  assert property (bist_switch_guarded_b);

endmodule
