module vpu_downscale (
  input  logic [33:0] value,
  input  logic [4:0]  shift,
  input  logic        narrow,
  output logic [15:0] result
);

  // the value already holds the rounding half 2^(r-1), added in the multiplier tree,
  // so the downscale is a plain arithmetic shift
  logic [33:0] shifted;

  assign shifted = 34'($signed(value) >>> shift);

  // saturation to 8 or 16 bits
  logic fits;
  logic [15:0] limit;
  logic [15:0] kept;

  assign fits = narrow ? ((&shifted[33:7]) | ~(|shifted[33:7])) : ((&shifted[33:15]) | ~(|shifted[33:15]));
  assign limit = narrow ? (value[33] ? 16'hff80 : 16'h007f) : (value[33] ? 16'h8000 : 16'h7fff);
  assign kept = narrow ? {{8{shifted[7]}}, shifted[7:0]} : shifted[15:0];
  assign result = fits ? kept : limit;

endmodule
