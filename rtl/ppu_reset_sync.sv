// Reset distribution

module ppu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst_n,
  output logic mode_rst_n,
  output logic core_rst_n);

  logic [2:0] stage;

  // Register the pin and pass it down three stages
  always_ff @(posedge clk)
    stage <= {stage[1:0], rst_n};

  assign port_rst_n = stage[0];
  assign mode_rst_n = stage[1];
  assign core_rst_n = stage[2];

endmodule
