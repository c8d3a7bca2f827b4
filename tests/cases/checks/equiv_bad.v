// Equivalence case, netlist with an inverted data input
module ppu (clk, rst_n, data, result, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input data;
  output result;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire high;
  wire next;
  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_nand2_1 gate (.A(data), .B(rst_n), .Y(next));
  sg13g2_sdfrbpq_1 result_reg (.CLK(clk), .D(next), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(high), .Q(result));
  sg13g2_buf_2 scan_out_buffer_0 (.A(result), .X(scan_out[0]));
endmodule
