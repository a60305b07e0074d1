module vpu_saturate #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] shifted,
  input  logic             round,
  input  logic             narrow,
  output logic [15:0]      result
);

  logic        sign;
  logic        fits_wide;
  logic        fits_narrow;
  logic [15:0] sum_wide;
  logic [7:0]  sum_narrow;
  logic        top_wide;
  logic        top_narrow;

  assign sign = shifted[WIDTH-1];
  assign fits_wide = (shifted[WIDTH-1:15] == '0) || (shifted[WIDTH-1:15] == '1);
  assign fits_narrow = (shifted[WIDTH-1:7] == '0) || (shifted[WIDTH-1:7] == '1);
  assign sum_wide = shifted[15:0] + 16'(round);
  assign sum_narrow = shifted[7:0] + 8'(round);
  assign top_wide = round && (shifted[15:0] == 16'h7fff);
  assign top_narrow = round && (shifted[7:0] == 8'h7f);

  always_comb begin
    if (narrow) begin
      if (!fits_narrow)
        result = sign ? 16'hff80 : 16'h007f;
      else if (top_narrow)
        result = 16'h007f;
      else
        result = {{8{sum_narrow[7]}}, sum_narrow};
    end else begin
      if (!fits_wide)
        result = sign ? 16'h8000 : 16'h7fff;
      else if (top_wide)
        result = 16'h7fff;
      else
        result = sum_wide;
    end
  end

endmodule
