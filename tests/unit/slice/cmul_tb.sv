module cmul_tb;

  import vpu_pkg::*;

  logic clk = 1'b0;
  logic [3:0] op;
  logic [4:0] shift_l;
  logic [4:0] shift_r;
  logic [16:0] a;
  logic [16:0] b;
  logic [16:0] c;
  logic [16:0] d;
  logic [16:0] x_re;
  logic [16:0] x_im;
  logic [33:0] re;
  logic [33:0] im;

  vpu_cmul dut (
    .clk6   (clk),
    .clk7   (clk),
    .op     (op),
    .shift_l(shift_l),
    .shift_r(shift_r),
    .a      (a),
    .b      (b),
    .c      (c),
    .d      (d),
    .x_re   (x_re),
    .x_im   (x_im),
    .re     (re),
    .im     (im)
  );

  always #1 clk = ~clk;

  typedef struct {
    logic [3:0] op;
    logic [4:0] shift_l;
    logic [4:0] shift_r;
    logic [16:0] a;
    logic [16:0] b;
    logic [16:0] c;
    logic [16:0] d;
  } vector_t;

  vector_t pipe [2];
  logic [1:0] live = 2'b00;
  longint checks = 0;
  longint errors = 0;
  longint op_checks [16];

  function automatic longint value17(logic [16:0] part);
    return longint'($signed(part));
  endfunction

  // results of the operations, plus the rounding half that the unit adds
  task automatic expected(vector_t v, output logic [33:0] want_re, output logic [33:0] want_im);
    longint va;
    longint vb;
    longint vc;
    longint vd;
    longint result_re;
    longint result_im;
    longint half;
    va = value17(v.a);
    vb = value17(v.b);
    vc = value17(v.c);
    vd = value17(v.d);
    case (v.op)
      OP_MUL: begin
        result_re = va * vc - vb * vd;
        result_im = va * vd + vb * vc;
      end
      OP_SQR: begin
        result_re = va * va - vb * vb;
        result_im = 2 * va * vb;
      end
      OP_SQMAG: begin
        result_re = va * va + vb * vb;
        result_im = 0;
      end
      OP_ADD: begin
        result_re = va + vc;
        result_im = vb + vd;
      end
      OP_COPY: begin
        result_re = va;
        result_im = vb;
      end
      default: begin
        result_re = va * (longint'(1) << v.shift_l);
        result_im = vb * (longint'(1) << v.shift_l);
      end
    endcase
    half = (v.shift_r == 0) ? 0 : (longint'(1) << (v.shift_r - 1));
    result_re = result_re + half;
    result_im = result_im + half;
    want_re = result_re[33:0];
    want_im = result_im[33:0];
  endtask

  task automatic check_outputs();
    logic [33:0] want_re;
    logic [33:0] want_im;
    if (!live[1])
      return;
    expected(pipe[1], want_re, want_im);
    checks++;
    op_checks[pipe[1].op]++;
    if (re !== want_re || im !== want_im) begin
      errors++;
      if (errors <= 10)
        $display("mismatch op=%0d a=%0d b=%0d c=%0d d=%0d l=%0d r=%0d: re %h want %h, im %h want %h",
                 pipe[1].op, value17(pipe[1].a), value17(pipe[1].b), value17(pipe[1].c),
                 value17(pipe[1].d), pipe[1].shift_l, pipe[1].shift_r, re, want_re, im, want_im);
    end
  endtask

  // one vector per cycle; the result of a vector shows after its second edge
  task automatic apply(vector_t v);
    @(negedge clk);
    check_outputs();
    op = v.op;
    shift_l = v.shift_l;
    shift_r = v.shift_r;
    a = v.a;
    b = v.b;
    c = v.c;
    d = v.d;
    @(posedge clk);
    pipe[1] = pipe[0];
    pipe[0] = v;
    live = {live[0], 1'b1};
  endtask

  function automatic logic [16:0] spec_random();
    // uniform over [-32768, 32768], the range of pre-processed parts
    return 17'(int'($urandom_range(65536, 0)) - 32768);
  endfunction

  localparam int CORNERS = 18;
  int corner_values [CORNERS] = '{-65536, -65535, -32769, -32768, -32767, -21846, -2, -1, 0, 1, 2,
                                  21845, 32767, 32768, 32769, 43690, 65534, 65535};
  logic [3:0] operations [6] = '{OP_MUL, OP_SQR, OP_SQMAG, OP_ADD, OP_COPY, OP_SHIFT};

  initial begin
    longint random_count;
    vector_t v;
    if (!$value$plusargs("random=%d", random_count))
      random_count = 2000000;
    for (int i = 0; i < 16; i++)
      op_checks[i] = 0;

    // every combination of corner values for the four-operand operations
    for (int o = 0; o < 2; o++)
      for (int i = 0; i < CORNERS; i++)
        for (int j = 0; j < CORNERS; j++)
          for (int k = 0; k < CORNERS; k++)
            for (int m = 0; m < CORNERS; m++) begin
              v.op = (o == 0) ? OP_MUL : OP_ADD;
              v.a = 17'(corner_values[i]);
              v.b = 17'(corner_values[j]);
              v.c = 17'(corner_values[k]);
              v.d = 17'(corner_values[m]);
              v.shift_l = 5'($urandom_range(16, 0));
              v.shift_r = 5'($urandom);
              apply(v);
            end

    // x-only operations over corner pairs, every left shift, rounding off and at random
    for (int o = 1; o < 6; o++)
      for (int i = 0; i < CORNERS; i++)
        for (int j = 0; j < CORNERS; j++)
          for (int l = 0; l <= 16; l++)
            for (int r = 0; r < 2; r++) begin
              v.op = operations[o];
              v.a = 17'(corner_values[i]);
              v.b = 17'(corner_values[j]);
              v.c = spec_random();
              v.d = spec_random();
              v.shift_l = 5'(l);
              v.shift_r = (r == 0) ? 5'd0 : 5'($urandom);
              apply(v);
            end

    // random parts in the specified range
    for (longint n = 0; n < random_count; n++) begin
      v.op = operations[$urandom_range(5, 0)];
      v.a = spec_random();
      v.b = spec_random();
      v.c = spec_random();
      v.d = spec_random();
      v.shift_l = 5'($urandom_range(16, 0));
      v.shift_r = 5'($urandom);
      apply(v);
    end

    // random parts over all 17-bit values, exact modulo 2^34
    for (longint n = 0; n < random_count / 4; n++) begin
      v.op = operations[$urandom_range(5, 0)];
      v.a = 17'($urandom);
      v.b = 17'($urandom);
      v.c = 17'($urandom);
      v.d = 17'($urandom);
      v.shift_l = 5'($urandom_range(16, 0));
      v.shift_r = 5'($urandom);
      apply(v);
    end

    @(negedge clk);
    check_outputs();
    @(posedge clk);
    pipe[1] = pipe[0];
    @(negedge clk);
    check_outputs();
    $display("cmul_tb: %0d checks (MUL %0d, SQR %0d, SQMAG %0d, ADD %0d, COPY %0d, SHIFT %0d), %0d errors",
             checks, op_checks[OP_MUL], op_checks[OP_SQR], op_checks[OP_SQMAG], op_checks[OP_ADD],
             op_checks[OP_COPY], op_checks[OP_SHIFT], errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
