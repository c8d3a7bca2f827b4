// Vector slice unit testbench

module vector_slice_tb;

  parameter int LANES = 8;

  logic                clk;
  logic                rst_n = 1'b0;
  logic                step_valid = 1'b0;
  logic                step_first = 1'b0;
  logic                step_last = 1'b0;
  logic [LANES*17-1:0] step_sample = '0;
  logic [LANES*12-1:0] step_weight = '0;
  logic [3:0]          shift = '0;
  logic                coef_valid;
  logic [31:0]         coef;
  logic                coef_sat;

  ppu_vector_slice #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .step_valid(step_valid),
    .step_first(step_first),
    .step_last(step_last),
    .step_sample(step_sample),
    .step_weight(step_weight),
    .shift(shift),
    .coef_valid(coef_valid),
    .coef(coef),
    .coef_sat(coef_sat)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string               path;
    int                  file;
    int                  fields;
    int                  cycle;
    int                  checked;
    int                  errors;
    logic                valid;
    logic                first;
    logic                last;
    logic [3:0]          next_shift;
    logic [LANES*17-1:0] sample;
    logic [LANES*12-1:0] weight;
    logic                expect_valid;
    logic [31:0]         expect_coef;
    logic                expect_sat;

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
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h\n", valid, first, last, next_shift, sample, weight, expect_valid, expect_coef, expect_sat);
      if (fields != 9) begin
        break;
      end

      // Check the outputs of this cycle
      if (coef_valid !== expect_valid) begin
        errors++;
        $display("cycle %0d: coef_valid %b, expected %b", cycle, coef_valid, expect_valid);
      end else if (expect_valid) begin
        checked++;
        if (coef !== expect_coef || coef_sat !== expect_sat) begin
          errors++;
          $display("cycle %0d: coef %h sat %b, expected %h sat %b", cycle, coef, coef_sat, expect_coef, expect_sat);
        end
      end

      // Drive the next step
      step_valid = valid;
      step_first = first;
      step_last = last;
      shift = next_shift;
      step_sample = sample;
      step_weight = weight;
      cycle++;
      if (cycle % 2000 == 0) begin
        $display("cycle %0d, %0d coefficients checked", cycle, checked);
      end
    end

    $display("LANES=%0d: %0d cycles, %0d coefficients checked, %0d errors", LANES, cycle, checked, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
