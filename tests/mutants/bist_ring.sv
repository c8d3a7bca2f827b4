// BIST unit and ring for the proofs

module bist_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         mode_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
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
  output logic         hold,
  output logic         entered,
  input  logic         stopped,
  input  logic         drained,
  output logic         ring_mode,
  input  logic         write_en,
  input  logic [8:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         read_en,
  input  logic [8:0]   read_addr,
  output logic [127:0] read_data,
  input  logic [383:0] basis_data,
  input  logic [127:0] map_data);

  logic [7:0]   ring_men;
  logic         ring_wen;
  logic         ring_ren;
  logic [8:0]   ring_addr;
  logic [31:0]  ring_din;
  logic [31:0]  ring_mask;
  logic [127:0] port_a_data;

  ppu_ring u_ring (
    .clk(clk), .port_rst_n(port_rst_n), .mode_rst_n(mode_rst_n), .core_rst_n(core_rst_n), .scan_en(scan_en),
    .write_en(write_en), .write_addr(write_addr), .write_data(write_data),
    .read_en(read_en), .read_addr(read_addr), .read_data(read_data),
    .bist_mode(ring_mode), .bist_men(ring_men), .bist_wen(ring_wen), .bist_ren(ring_ren),
    .bist_addr(ring_addr), .bist_din(ring_din), .bist_mask(ring_mask), .bist_port_a_data(port_a_data));

  ppu_bist u_bist (
    .clk(clk), .rst_n(rst_n), .port_rst_n(port_rst_n), .core_rst_n(core_rst_n), .scan_en(scan_en),
    .bist_en(bist_en), .bist_active(bist_active), .bist_req(bist_req), .bist_target(bist_target),
    .bist_addr(bist_addr), .bist_write(bist_write), .bist_wdata(bist_wdata), .bist_wmask(bist_wmask),
    .bist_rdata(bist_rdata), .bist_rvalid(bist_rvalid), .hold(hold), .entered(entered),
    .stopped(stopped), .drained(drained),
    .ring_mode(ring_mode), .ring_men(ring_men), .ring_wen(ring_wen), .ring_ren(ring_ren),
    .ring_addr(ring_addr), .ring_din(ring_din), .ring_mask(ring_mask),
    .ring_port_a_data(port_a_data), .ring_port_b_data(read_data),
    .basis_mode(), .basis_men(), .basis_wen(), .basis_ren(), .basis_addr(), .basis_din(), .basis_mask(),
    .basis_data(basis_data),
    .map_mode(), .map_men(), .map_wen(), .map_ren(), .map_addr(), .map_din(), .map_mask(),
    .map_data(map_data));

endmodule
