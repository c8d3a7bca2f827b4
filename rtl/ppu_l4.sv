// Purlin-PPU four-lane block

module ppu_l4 (
  input  logic         clk,
  input  logic         rst_n,

  // Ingest stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Event stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // SRAM BIST
  input  logic         bist_en,
  output logic         bist_active,
  input  logic         bist_req,
  input  logic [3:0]   bist_target,
  input  logic [8:0]   bist_addr,
  input  logic         bist_write,
  input  logic [63:0]  bist_wdata,
  input  logic [63:0]  bist_wmask,
  output logic [63:0]  bist_rdata,
  output logic         bist_rvalid,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out);

  ppu #(
    .LANES (4)
  ) u_ppu (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .bist_en       (bist_en),
    .bist_active   (bist_active),
    .bist_req      (bist_req),
    .bist_target   (bist_target),
    .bist_addr     (bist_addr),
    .bist_write    (bist_write),
    .bist_wdata    (bist_wdata),
    .bist_wmask    (bist_wmask),
    .bist_rdata    (bist_rdata),
    .bist_rvalid   (bist_rvalid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out));

endmodule
