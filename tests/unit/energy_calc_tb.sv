// Energy unit testbench

module energy_calc_tb;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] a0 = '0;
  logic [31:0] a1 = '0;
  logic [31:0] a2 = '0;
  logic [31:0] a3 = '0;
  logic [15:0] w1 = '0;
  logic [15:0] w2 = '0;
  logic [15:0] w3 = '0;
  logic [17:0] k0 = '0;
  logic [17:0] k1 = '0;
  logic [17:0] k2 = '0;
  logic [17:0] k3 = '0;
  logic        out_valid;
  logic [23:0] energy;
  logic        energy_sat;

  ppu_energy_calc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .a0(a0),
    .a1(a1),
    .a2(a2),
    .a3(a3),
    .w1(w1),
    .w2(w2),
    .w3(w3),
    .k0(k0),
    .k1(k1),
    .k2(k2),
    .k3(k3),
    .out_valid(out_valid),
    .energy(energy),
    .energy_sat(energy_sat)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string       path;
    int          file;
    int          fields;
    int          cycle;
    int          checked;
    int          errors;
    logic        valid;
    logic [31:0] next_a [4];
    logic [15:0] next_w [3];
    logic [17:0] next_k [4];
    logic        expect_valid;
    logic [23:0] expect_energy;
    logic        expect_sat;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    cycle = 0;
    checked = 0;
    errors = 0;
    while (!$feof(file)) begin
      @(negedge clk);
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", valid, next_a[0], next_a[1], next_a[2], next_a[3],
                       next_w[0], next_w[1], next_w[2], next_k[0], next_k[1], next_k[2], next_k[3], expect_valid, expect_energy, expect_sat);
      if (fields != 15) begin
        break;
      end

      // Check the outputs of this cycle
      if (out_valid !== expect_valid) begin
        errors++;
        $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expect_valid);
      end else if (expect_valid) begin
        checked++;
        if (energy !== expect_energy || energy_sat !== expect_sat) begin
          errors++;
          $display("cycle %0d: energy %h sat %b, expected %h sat %b", cycle, energy, energy_sat, expect_energy, expect_sat);
        end
      end

      // Drive the next input
      in_valid = valid;
      a0 = next_a[0];
      a1 = next_a[1];
      a2 = next_a[2];
      a3 = next_a[3];
      w1 = next_w[0];
      w2 = next_w[1];
      w3 = next_w[2];
      k0 = next_k[0];
      k1 = next_k[1];
      k2 = next_k[2];
      k3 = next_k[3];
      cycle++;
      if (cycle % 2000 == 0) begin
        $display("cycle %0d, %0d energies checked", cycle, checked);
      end
    end

    $display("energy: %0d cycles, %0d energies checked, %0d errors", cycle, checked, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
