// Single-port SRAM wrapper

module ppu_sram_1p (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        mode_rst_n,
  input  logic        scan_en,

  // Functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,

  // BIST port
  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_mask,

  // Read data from the capture flops
  output logic [63:0] dout);

  logic        enable_allowed;
  logic        macro_men;
  logic        macro_bist_men;
  logic        macro_bist_en;
  logic [63:0] macro_dout;

  // Hold both enables low in the first reset stage and in scan shift
  assign enable_allowed = port_rst_n & ~scan_en;
  assign macro_men = men & enable_allowed;
  assign macro_bist_men = bist_men & enable_allowed;

  // Switch to the BIST port one reset stage after the enables drop
  always_ff @(posedge clk) begin
    if (!mode_rst_n)
      macro_bist_en <= 1'b0;
    else
      macro_bist_en <= bist_mode;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_mask));

  // Capture the read data straight at the pins, ungated and without reset
  always_ff @(posedge clk)
    dout <= macro_dout;

  // Judge the guard from the first reset on, since the power-up state is random.
  // The flag serves only the assertion and has no load in the netlist.
  logic guard_armed;

  initial
    guard_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      guard_armed <= 1'b1;
  end

  // Check that BIST_EN changes only with both enables low on either side
  property bist_switch_guarded;
    @(posedge clk) guard_armed && $changed(macro_bist_en) |-> !$past(macro_men) && !$past(macro_bist_men) && !macro_men && !macro_bist_men;
  endproperty

  assert property (bist_switch_guarded);

endmodule
