module vpu_preprocess (
  input  logic [31:0] element,
  input  logic [3:0]  pre,
  output logic [16:0] re,
  output logic [16:0] im
);

  import vpu_pkg::*;

  // rescale and zero
  logic [15:0] re_scaled;
  logic [15:0] im_scaled;

  assign re_scaled = pre[PRE_RESCALE] ? {element[7:0], 8'h00} : element[15:0];
  assign im_scaled = pre[PRE_ZERO] ? 16'h0000 : pre[PRE_RESCALE] ? {element[23:16], 8'h00} : element[31:16];

  // absolute value and negation as one conditional negation
  logic re_flip;
  logic im_flip;
  logic [16:0] re_wide;
  logic [16:0] im_wide;

  assign re_flip = (pre[PRE_ABS] & re_scaled[15]) ^ pre[PRE_NEG];
  assign im_flip = (pre[PRE_ABS] & im_scaled[15]) ^ pre[PRE_NEG];
  assign re_wide = {re_scaled[15], re_scaled};
  assign im_wide = {im_scaled[15], im_scaled};

  assign re = (re_wide ^ {17{re_flip}}) + 17'(re_flip);
  assign im = (im_wide ^ {17{im_flip}}) + 17'(im_flip);

endmodule
