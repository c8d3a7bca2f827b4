// One cut cell seen by both designs

module function_pair #(
  parameter int OPERANDS = 1,
  parameter int RESULTS = 1
) (
  input  logic [OPERANDS-1:0] gold_operands,
  input  logic [OPERANDS-1:0] mutant_operands,
  output logic [RESULTS-1:0]  gold_results,
  output logic [RESULTS-1:0]  mutant_results);

  // Give both designs the same free result while their operands agree
  logic [RESULTS-1:0] value;
  logic [RESULTS-1:0] other;

  assign gold_results = value;
  assign mutant_results = mutant_operands == gold_operands ? value : other;

endmodule
