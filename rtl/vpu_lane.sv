module vpu_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [3:0]  op,
  input  logic [3:0]  pre_x,
  input  logic [3:0]  pre_y,
  input  logic [4:0]  shift_r,
  input  logic [4:0]  shift_l,
  input  logic [1:0]  ztype,
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic [16:0] x_re,
  output logic [16:0] x_im,
  output logic [31:0] result
);

  import vpu_pkg::*;

  // operation decode
  logic arithmetic;
  logic reduction;

  assign arithmetic = (op == OP_ADD) | (op == OP_MUL) | (op == OP_SQMAG) | (op == OP_SQR) | (op == OP_COPY) |
                      (op == OP_SHIFT);
  assign reduction = (op == OP_SUM) | (op == OP_MAX);

  // valid chain, edges 6 to 9
  logic valid6;
  logic valid7;
  logic valid8;
  logic valid9;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      valid8 <= 1'b0;
      valid9 <= 1'b0;
    end else begin
      valid6 <= valid & arithmetic;
      valid7 <= valid6;
      valid8 <= valid7;
      valid9 <= valid8;
    end
  end

  // stage clocks
  logic enable6;
  logic enable7;
  logic enable8;
  logic enable9;
  logic clk6;
  logic clk7;
  logic clk8;
  logic clk9;

  // edge 6 also loads for reductions, which read the pre-processed x parts
  assign enable6 = (valid & (arithmetic | reduction)) | rst;
  assign enable7 = valid6 | rst;
  assign enable8 = valid7 | rst;

  // edge 9 stays on one cycle past the last result so that the output returns to zero
  assign enable9 = valid8 | valid9 | rst;

  vpu_clock_gate u_gate6 (
    .clk        (clk),
    .enable     (enable6),
    .test_enable(scan_en),
    .gated_clk  (clk6)
  );

  vpu_clock_gate u_gate7 (
    .clk        (clk),
    .enable     (enable7),
    .test_enable(scan_en),
    .gated_clk  (clk7)
  );

  vpu_clock_gate u_gate8 (
    .clk        (clk),
    .enable     (enable8),
    .test_enable(scan_en),
    .gated_clk  (clk8)
  );

  vpu_clock_gate u_gate9 (
    .clk        (clk),
    .enable     (enable9),
    .test_enable(scan_en),
    .gated_clk  (clk9)
  );

  // pre-processing
  logic [16:0] a;
  logic [16:0] b;
  logic [16:0] c;
  logic [16:0] d;

  vpu_preprocess u_pre_x (
    .element(x),
    .pre    (pre_x),
    .re     (a),
    .im     (b)
  );

  vpu_preprocess u_pre_y (
    .element(y),
    .pre    (pre_y),
    .re     (c),
    .im     (d)
  );

  // multiplier, with its operand registers at edge 6 and its tree registers at edge 7
  logic [33:0] product_re;
  logic [33:0] product_im;

  vpu_cmul u_cmul (
    .clk6   (clk6),
    .clk7   (clk7),
    .op     (op),
    .shift_l(shift_l),
    .shift_r(shift_r),
    .a      (a),
    .b      (b),
    .c      (c),
    .d      (d),
    .x_re   (x_re),
    .x_im   (x_im),
    .re     (product_re),
    .im     (product_im)
  );

  // downscale fields, edges 6 to 8
  logic [4:0] shift_r6;
  logic narrow6;
  logic real6;
  logic [4:0] shift_r7;
  logic narrow7;
  logic real7;
  logic [4:0] shift_r8;
  logic narrow8;
  logic real8;

  always_ff @(posedge clk6) begin
    shift_r6 <= shift_r;
    narrow6 <= ~ztype[0];
    real6 <= ~ztype[1];
  end

  always_ff @(posedge clk7) begin
    shift_r7 <= shift_r6;
    narrow7 <= narrow6;
    real7 <= real6;
  end

  // edge 8
  logic [33:0] re8;
  logic [33:0] im8;

  always_ff @(posedge clk8) begin
    re8 <= product_re;
    im8 <= product_im;
    shift_r8 <= shift_r7;
    narrow8 <= narrow7;
    real8 <= real7;
  end

  // downscale and saturation
  logic [15:0] re_scaled;
  logic [15:0] im_scaled;

  vpu_downscale u_down_re (
    .value (re8),
    .shift (shift_r8),
    .narrow(narrow8),
    .result(re_scaled)
  );

  vpu_downscale u_down_im (
    .value (im8),
    .shift (shift_r8),
    .narrow(narrow8),
    .result(im_scaled)
  );

  // edge 9
  always_ff @(posedge clk9) begin
    if (rst | ~valid8) begin
      result <= '0;
    end else begin
      result[15:0] <= re_scaled;
      result[31:16] <= real8 ? 16'h0000 : im_scaled;
    end
  end

endmodule
