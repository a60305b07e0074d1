module vpu_round_shift #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] value,
  input  logic [4:0]       shift,
  output logic [WIDTH-1:0] shifted,
  output logic             round
);

  // the appended zero becomes the rounding bit, value[shift-1], or zero when shift is 0
  logic signed [WIDTH:0] extended;

  assign extended = $signed({value, 1'b0}) >>> shift;
  assign shifted = extended[WIDTH:1];
  assign round = extended[0];

endmodule
