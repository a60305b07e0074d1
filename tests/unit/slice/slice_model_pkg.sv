package slice_model_pkg;

  import vpu_pkg::*;

  // one part after pre-processing, from its unpacked 16-bit value
  function automatic longint preprocess(logic [15:0] part, logic [3:0] pre, bit imaginary);
    longint value;
    value = longint'($signed(part));
    if (pre[PRE_RESCALE])
      value = value * 256;
    if (imaginary && pre[PRE_ZERO])
      value = 0;
    if (pre[PRE_ABS] && value < 0)
      value = -value;
    if (pre[PRE_NEG])
      value = -value;
    return value;
  endfunction

  // rounding half up, then saturation to the part width of the z type, sign-extended to 16 bits
  function automatic logic [15:0] downscale(longint value, int shift, logic [1:0] ztype);
    longint scaled;
    longint high;
    longint low;
    if (shift > 0)
      scaled = (value + (longint'(1) << (shift - 1))) >>> shift;
    else
      scaled = value;
    if (ztype == TYPE_INT8 || ztype == TYPE_CINT8) begin
      high = 127;
      low = -128;
    end else begin
      high = 32767;
      low = -32768;
    end
    if (scaled > high)
      scaled = high;
    if (scaled < low)
      scaled = low;
    return scaled[15:0];
  endfunction

  // one lane result word, imaginary part in 31:16
  function automatic logic [31:0] lane_result(logic valid, logic [3:0] op, logic [31:0] x, logic [31:0] y,
                                              logic [3:0] pre_x, logic [3:0] pre_y, int shift_l, int shift_r,
                                              logic [1:0] ztype);
    longint a;
    longint b;
    longint c;
    longint d;
    longint re;
    longint im;
    logic [15:0] part_re;
    logic [15:0] part_im;
    if (!valid)
      return '0;
    a = preprocess(x[15:0], pre_x, 1'b0);
    b = preprocess(x[31:16], pre_x, 1'b1);
    c = preprocess(y[15:0], pre_y, 1'b0);
    d = preprocess(y[31:16], pre_y, 1'b1);
    case (op)
      OP_ADD: begin
        re = a + c;
        im = b + d;
      end
      OP_MUL: begin
        re = a * c - b * d;
        im = a * d + b * c;
      end
      OP_SQMAG: begin
        re = a * a + b * b;
        im = 0;
      end
      OP_SQR: begin
        re = a * a - b * b;
        im = 2 * a * b;
      end
      OP_COPY: begin
        re = a;
        im = b;
      end
      OP_SHIFT: begin
        re = a * (longint'(1) << shift_l);
        im = b * (longint'(1) << shift_l);
      end
      default: begin
        return '0;
      end
    endcase
    part_re = downscale(re, shift_r, ztype);
    part_im = downscale(im, shift_r, ztype);
    if (ztype == TYPE_INT8 || ztype == TYPE_INT16)
      part_im = '0;
    return {part_im, part_re};
  endfunction

  typedef struct {
    logic valid;
    logic [17:0] re;
    logic [17:0] im;
    logic [11:0] index;
  } partial_t;

  // reduction partial of the two lanes of a slice
  function automatic partial_t reduction(logic [1:0] valid, logic [3:0] op, logic [63:0] x, logic [3:0] pre_x,
                                         logic [11:0] index);
    partial_t result;
    longint value_re [2];
    longint value_im [2];
    longint sum_re;
    longint sum_im;
    int winner;
    result.valid = 1'b0;
    result.re = '0;
    result.im = '0;
    result.index = '0;
    if ((op != OP_SUM && op != OP_MAX) || valid == 2'b00)
      return result;
    for (int l = 0; l < 2; l++) begin
      value_re[l] = preprocess(x[32*l +: 16], pre_x, 1'b0);
      value_im[l] = preprocess(x[32*l+16 +: 16], pre_x, 1'b1);
    end
    result.valid = 1'b1;
    if (op == OP_SUM) begin
      sum_re = 0;
      sum_im = 0;
      for (int l = 0; l < 2; l++) begin
        if (valid[l]) begin
          sum_re += value_re[l];
          sum_im += value_im[l];
        end
      end
      result.re = sum_re[17:0];
      result.im = sum_im[17:0];
    end else begin
      winner = valid[0] ? 0 : 1;
      if (valid[0] && valid[1] && value_re[1] > value_re[0])
        winner = 1;
      result.re = value_re[winner][17:0];
      result.index = index + 12'(winner);
    end
    return result;
  endfunction

endpackage
