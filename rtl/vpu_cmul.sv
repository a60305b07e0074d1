module vpu_cmul (
  input  logic        clk6,
  input  logic        clk7,
  input  logic [3:0]  op,
  input  logic [4:0]  shift_l,
  input  logic [4:0]  shift_r,
  input  logic [16:0] a,
  input  logic [16:0] b,
  input  logic [16:0] c,
  input  logic [16:0] d,
  output logic [16:0] x_re,
  output logic [16:0] x_im,
  output logic [33:0] re,
  output logic [33:0] im
);

  import vpu_pkg::*;

  // radix-4 digits of a multiplier, each {negative, two, one}
  typedef logic [8:0][2:0] digits_t;

  function automatic digits_t booth(logic [16:0] value);
    logic [18:0] window;
    logic [2:0] bits;
    logic [2:0] digit;
    window = {value[16], value, 1'b0};
    for (int i = 0; i < 9; i++) begin
      bits = window[2*i +: 3];
      digit[0] = bits[1] ^ bits[0];
      digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      digit[2] = bits[2];
      booth[i] = digit;
    end
  endfunction

  // 2^exponent as a single digit, for exponents up to 17
  function automatic digits_t power(logic [4:0] exponent);
    logic [2:0] digit;
    for (int i = 0; i < 9; i++) begin
      digit[0] = (exponent[4:1] == 4'(i)) & ~exponent[0];
      digit[1] = (exponent[4:1] == 4'(i)) & exponent[0];
      digit[2] = 1'b0;
      power[i] = digit;
    end
  endfunction

  function automatic digits_t negate(digits_t value);
    logic [2:0] digit;
    for (int i = 0; i < 9; i++) begin
      digit = value[i];
      digit[2] = ~digit[2];
      negate[i] = digit;
    end
  endfunction

  // partial product rows of one product; row i also carries the increment of digit i-1 in
  // its empty column 2i-2, and row 9 holds the increment of digit 8 alone
  function automatic logic [9:0][33:0] rows(logic [16:0] multiplicand, digits_t multiplier);
    logic [17:0] single;
    logic [17:0] double;
    logic [2:0] digit;
    logic [17:0] selected;
    logic [17:0] row;
    single = {multiplicand[16], multiplicand};
    double = {multiplicand, 1'b0};
    rows = '0;
    for (int i = 0; i < 9; i++) begin
      digit = multiplier[i];
      selected = ({18{digit[0]}} & single) | ({18{digit[1]}} & double);
      row = selected ^ {18{digit[2]}};
      rows[i] = rows[i] | ({16'd0, ~row[17], row[16:0]} << (2 * i));
      rows[i+1] = rows[i+1] | (34'(digit[2]) << (2 * i));
    end
  endfunction

  function automatic logic [1:0][33:0] compress42(logic [33:0] in0, logic [33:0] in1, logic [33:0] in2,
                                                  logic [33:0] in3);
    logic [33:0] parity;
    logic [33:0] side_carry;
    logic [33:0] side_in;
    logic [33:0] main_carry;
    // the side carry depends on in0 to in2 only, so no carry runs across more than one column
    parity = (in0 ^ in1) ^ (in2 ^ in3);
    side_carry = (in0 & in1) | (in0 & in2) | (in1 & in2);
    side_in = {side_carry[32:0], 1'b0};
    main_carry = (parity & side_in) | (~parity & in3);
    compress42[0] = parity ^ side_in;
    compress42[1] = {main_carry[32:0], 1'b0};
  endfunction

  function automatic logic [1:0][33:0] compress32(logic [33:0] in0, logic [33:0] in1, logic [33:0] in2);
    logic [33:0] majority;
    majority = (in0 & in1) | (in0 & in2) | (in1 & in2);
    compress32[0] = in0 ^ in1 ^ in2;
    compress32[1] = {majority[32:0], 1'b0};
  endfunction

  // operation decode
  logic multiply;
  logic square;
  logic square_magnitude;
  logic add;
  logic shift;
  logic product;

  assign multiply = op == OP_MUL;
  assign square = op == OP_SQR;
  assign square_magnitude = op == OP_SQMAG;
  assign add = op == OP_ADD;
  assign shift = op == OP_SHIFT;
  assign product = multiply | square | square_magnitude;

  // digits; squares take both multipliers from x
  digits_t code_c;
  digits_t code_d;
  digits_t unit;
  digits_t scale;

  assign code_c = booth(multiply ? c : a);
  assign code_d = booth(multiply ? d : b);
  assign unit = power(5'd0);
  assign scale = power(shift ? shift_l : 5'd0);

  // products 0 and 1 sum to the real part, 2 and 3 to the imaginary part:
  //   MUL    a*c - b*d        a*d + b*c
  //   SQR    a*a - b*b        a*b + b*a
  //   SQMAG  a*a + b*b        0
  //   ADD    a*1 + c*1        d*1 + b*1
  //   COPY   a*1              b*1
  //   SHIFT  a*2^l            b*2^l
  logic [3:0][16:0] multiplicand;
  digits_t [3:0] multiplier;

  // the rounding half of the downscale joins the sign-extension correction of the rows, which is
  // minus twice the sum of 2^(17+2i) for i = 0 to 8
  localparam logic [33:0] SIGN_FIX = 34'h2_aaac_0000;

  logic [33:0] constant_row;

  always_ff @(posedge clk6) begin
    multiplicand[0] <= a;
    multiplicand[1] <= add ? c : b;
    multiplicand[2] <= add ? d : a;
    multiplicand[3] <= b;
    multiplier[0] <= product ? code_c : scale;
    multiplier[1] <= product ? (square_magnitude ? code_d : negate(code_d)) : (add ? unit : '0);
    multiplier[2] <= (multiply | square) ? code_d : (add ? unit : '0);
    multiplier[3] <= (multiply | square) ? code_c : (square_magnitude ? '0 : scale);
    constant_row <= SIGN_FIX + ((34'd1 << shift_r) >> 1);
  end

  assign x_re = multiplicand[0];
  assign x_im = multiplicand[3];

  // two trees of 20 rows, registered at edge 7 with 4 rows left
  logic [1:0][33:0] total;

  for (genvar t = 0; t < 2; t++) begin : tree
    logic [9:0][33:0] rows_first;
    logic [9:0][33:0] rows_second;
    logic [19:0][33:0] start;
    logic [9:0][33:0] level1;
    logic [5:0][33:0] level2;
    logic [3:0][33:0] level3;
    logic [3:0][33:0] held;
    logic [1:0][33:0] level4;

    assign rows_first = rows(multiplicand[2*t], multiplier[2*t]);
    assign rows_second = rows(multiplicand[2*t+1], multiplier[2*t+1]);

    // rows of one digit side by side; the two lone increments of digit 8 enter as their sum
    for (genvar i = 0; i < 9; i++) begin : digit
      assign start[2*i] = rows_first[i];
      assign start[2*i+1] = rows_second[i];
    end

    assign start[18] = constant_row;
    assign start[19] = {16'd0, rows_first[9][16] & rows_second[9][16], rows_first[9][16] ^ rows_second[9][16], 16'd0};

    for (genvar g = 0; g < 5; g++) begin : first_level
      assign {level1[2*g+1], level1[2*g]} = compress42(start[4*g], start[4*g+1], start[4*g+2], start[4*g+3]);
    end

    for (genvar g = 0; g < 2; g++) begin : second_level
      assign {level2[2*g+1], level2[2*g]} = compress42(level1[4*g], level1[4*g+1], level1[4*g+2], level1[4*g+3]);
    end

    assign level2[4] = level1[8];
    assign level2[5] = level1[9];

    for (genvar g = 0; g < 2; g++) begin : third_level
      assign {level3[2*g+1], level3[2*g]} = compress32(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end

    always_ff @(posedge clk7) begin
      held <= level3;
    end

    // last level and the carry-propagate add, edge 8
    assign level4 = compress42(held[0], held[1], held[2], held[3]);
    assign total[t] = level4[0] + level4[1];
  end

  assign re = total[0];
  assign im = total[1];

endmodule
