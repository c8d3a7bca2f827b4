// One SRAM port seen by both designs

module macro_port_pair #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] word,

  input  logic             gold_men, gold_wen, gold_ren, gold_bist_en,
  input  logic             gold_bist_men, gold_bist_wen, gold_bist_ren,
  input  logic [8:0]       gold_addr, gold_bist_addr,
  input  logic [WIDTH-1:0] gold_din, gold_bm, gold_bist_din, gold_bist_bm,
  output logic [WIDTH-1:0] gold_dout,

  input  logic             mutant_men, mutant_wen, mutant_ren, mutant_bist_en,
  input  logic             mutant_bist_men, mutant_bist_wen, mutant_bist_ren,
  input  logic [8:0]       mutant_addr, mutant_bist_addr,
  input  logic [WIDTH-1:0] mutant_din, mutant_bm, mutant_bist_din, mutant_bist_bm,
  output logic [WIDTH-1:0] mutant_dout);

  // Select the port that BIST_EN names, as the macro does
  logic             gold_enable, gold_write, gold_read;
  logic [8:0]       gold_address;
  logic [WIDTH-1:0] gold_data, gold_mask;
  logic             mutant_enable, mutant_write, mutant_read;
  logic [8:0]       mutant_address;
  logic [WIDTH-1:0] mutant_data, mutant_mask;

  assign gold_enable = gold_bist_en ? gold_bist_men : gold_men;
  assign gold_write = gold_bist_en ? gold_bist_wen : gold_wen;
  assign gold_read = gold_bist_en ? gold_bist_ren : gold_ren;
  assign gold_address = gold_bist_en ? gold_bist_addr : gold_addr;
  assign gold_data = gold_bist_en ? gold_bist_din : gold_din;
  assign gold_mask = gold_bist_en ? gold_bist_bm : gold_bm;
  assign mutant_enable = mutant_bist_en ? mutant_bist_men : mutant_men;
  assign mutant_write = mutant_bist_en ? mutant_bist_wen : mutant_wen;
  assign mutant_read = mutant_bist_en ? mutant_bist_ren : mutant_ren;
  assign mutant_address = mutant_bist_en ? mutant_bist_addr : mutant_addr;
  assign mutant_data = mutant_bist_en ? mutant_bist_din : mutant_din;
  assign mutant_mask = mutant_bist_en ? mutant_bist_bm : mutant_bm;

  // Require the same writes, so both arrays hold the same words
  always @* begin
    assert ((gold_enable && gold_write) == (mutant_enable && mutant_write));
    if (gold_enable && gold_write)
      assert (gold_address == mutant_address && gold_mask == mutant_mask
              && (gold_data & gold_mask) == (mutant_data & mutant_mask));
    if (gold_enable && gold_read && mutant_enable && mutant_read)
      assert (gold_address == mutant_address);
  end

  // Require BIST_EN to change only with both enables low on either side
  logic gold_bist_en_q = 1'b0;
  logic mutant_bist_en_q = 1'b0;
  logic gold_enables_q = 1'b0;
  logic mutant_enables_q = 1'b0;

  always @(posedge clk) begin
    gold_bist_en_q <= gold_bist_en;
    mutant_bist_en_q <= mutant_bist_en;
    gold_enables_q <= gold_men || gold_bist_men;
    mutant_enables_q <= mutant_men || mutant_bist_men;
  end

  always @* begin
    if (gold_bist_en != gold_bist_en_q)
      assert (!gold_enables_q && !gold_men && !gold_bist_men);
    if (mutant_bist_en != mutant_bist_en_q)
      assert (!mutant_enables_q && !mutant_men && !mutant_bist_men);
  end

  // Start both read registers with the same word
  logic power_up = 1'b1;

  always @(posedge clk)
    power_up <= 1'b0;

  always @*
    if (power_up)
      assume (gold_dout == mutant_dout);

  // Read register of each design, written through on a write with read
  always @(posedge clk) begin
    if (gold_enable && gold_read)
      gold_dout <= gold_write ? (word & ~gold_mask) | (gold_data & gold_mask) : word;
    if (mutant_enable && mutant_read)
      mutant_dout <= mutant_write ? (word & ~mutant_mask) | (mutant_data & mutant_mask) : word;
  end

endmodule
