module lane_tb;

  import vpu_pkg::*;
  import slice_model_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic valid = 1'b0;
  logic [3:0] op = '0;
  logic [3:0] pre_x = '0;
  logic [3:0] pre_y = '0;
  logic [4:0] shift_r = '0;
  logic [4:0] shift_l = '0;
  logic [1:0] ztype = '0;
  logic [31:0] x = '0;
  logic [31:0] y = '0;
  logic [16:0] x_re;
  logic [16:0] x_im;
  logic [31:0] result;

  vpu_lane dut (
    .clk    (clk),
    .rst    (rst),
    .scan_en(1'b0),
    .valid  (valid),
    .op     (op),
    .pre_x  (pre_x),
    .pre_y  (pre_y),
    .shift_r(shift_r),
    .shift_l(shift_l),
    .ztype  (ztype),
    .x      (x),
    .y      (y),
    .x_re   (x_re),
    .x_im   (x_im),
    .result (result)
  );

  always #1 clk = ~clk;

  // the inputs stand for the edge 5 registers; expected values are indexed by the edge that registers them
  int edge_count = 0;
  logic [31:0] expect_result [int];
  logic [33:0] expect_parts [int];
  int checks = 0;
  int part_checks = 0;
  int errors = 0;
  int saturated = 0;
  int per_op [16];
  int per_type [4];

  always @(posedge clk)
    edge_count <= edge_count + 1;

  task automatic check_now();
    if (expect_result.exists(edge_count)) begin
      checks++;
      if (result !== expect_result[edge_count]) begin
        errors++;
        if (errors <= 10)
          $display("edge %0d: result %h, expected %h", edge_count, result, expect_result[edge_count]);
      end
      expect_result.delete(edge_count);
    end
    if (expect_parts.exists(edge_count)) begin
      part_checks++;
      if ({x_im, x_re} !== expect_parts[edge_count]) begin
        errors++;
        if (errors <= 10)
          $display("edge %0d: x parts %h, expected %h", edge_count, {x_im, x_re}, expect_parts[edge_count]);
      end
      expect_parts.delete(edge_count);
    end
  endtask

  function automatic logic [15:0] sample(bit narrow);
    int pick;
    pick = $urandom_range(9, 0);
    if (narrow) begin
      case (pick)
        0: return 16'hff80;
        1: return 16'hff81;
        2: return 16'hffff;
        3: return 16'h0000;
        4: return 16'h007f;
        default: return 16'(signed'(8'($urandom)));
      endcase
    end else begin
      case (pick)
        0: return 16'h8000;
        1: return 16'h8001;
        2: return 16'hffff;
        3: return 16'h0000;
        4: return 16'h7fff;
        default: return 16'($urandom);
      endcase
    end
  endfunction

  // an unpacked element of the given type, and a pre-processing field that sets rescale only for 8 bits
  task automatic operand(logic [1:0] kind, output logic [31:0] element, output logic [3:0] pre);
    bit narrow;
    narrow = (kind == TYPE_INT8) || (kind == TYPE_CINT8);
    element[15:0] = sample(narrow);
    element[31:16] = (kind == TYPE_CINT8 || kind == TYPE_CINT16) ? sample(narrow) : 16'h0000;
    pre = 4'($urandom);
    if (!narrow)
      pre[PRE_RESCALE] = 1'b0;
  endtask

  // drive one cycle of edge 5 values after the current edge, and note the results they give
  task automatic drive(logic next_valid, logic [3:0] next_op, logic [31:0] next_x, logic [31:0] next_y,
                       logic [3:0] next_pre_x, logic [3:0] next_pre_y, logic [4:0] next_l, logic [4:0] next_r,
                       logic [1:0] next_ztype);
    logic [31:0] want;
    longint a;
    longint b;
    @(negedge clk);
    check_now();
    valid = next_valid;
    op = next_op;
    x = next_x;
    y = next_y;
    pre_x = next_pre_x;
    pre_y = next_pre_y;
    shift_l = next_l;
    shift_r = next_r;
    ztype = next_ztype;
    want = lane_result(next_valid, next_op, next_x, next_y, next_pre_x, next_pre_y, next_l, next_r, next_ztype);
    expect_result[edge_count + 4] = want;
    if (next_valid && (next_op == OP_SUM || next_op == OP_MAX)) begin
      a = preprocess(next_x[15:0], next_pre_x, 1'b0);
      b = preprocess(next_x[31:16], next_pre_x, 1'b1);
      expect_parts[edge_count + 1] = {b[16:0], a[16:0]};
    end
    if (next_valid && next_op <= OP_SHIFT) begin
      per_op[next_op]++;
      per_type[next_ztype]++;
      if (want[15:0] == 16'h7fff || want[15:0] == 16'h8000 || want[15:0] == 16'h007f || want[15:0] == 16'hff80)
        saturated++;
    end
  endtask

  task automatic random_cycle();
    logic [1:0] xtype;
    logic [1:0] ytype;
    logic [31:0] next_x;
    logic [31:0] next_y;
    logic [3:0] next_pre_x;
    logic [3:0] next_pre_y;
    logic [3:0] next_op;
    int pick;
    xtype = 2'($urandom);
    ytype = 2'($urandom);
    operand(xtype, next_x, next_pre_x);
    operand(ytype, next_y, next_pre_y);
    pick = $urandom_range(19, 0);
    next_op = (pick < 6) ? OP_MUL : (pick < 16) ? 4'(pick - 6) : 4'($urandom);
    drive($urandom_range(9, 0) != 0, next_op, next_x, next_y, next_pre_x, next_pre_y,
          5'($urandom_range(16, 0)), ($urandom_range(1, 0) == 1) ? 5'($urandom_range(18, 0)) : 5'($urandom),
          2'($urandom));
  endtask

  initial begin
    int count;
    if (!$value$plusargs("cycles=%d", count))
      count = 200000;

    repeat (3) @(negedge clk);
    rst = 1'b0;

    // the output is zero after reset
    @(negedge clk);
    if (result !== '0) begin
      errors++;
      $display("result %h after reset", result);
    end

    // saturation and rounding corners
    for (int r = 0; r < 32; r++) begin
      for (int z = 0; z < 4; z++) begin
        drive(1'b1, OP_MUL, 32'h8000_8000, 32'h8000_8000, 4'b0000, 4'b0000, 5'd0, 5'(r), 2'(z));
        drive(1'b1, OP_SQMAG, 32'h8000_8000, 32'h0, 4'b0000, 4'b0000, 5'd0, 5'(r), 2'(z));
        drive(1'b1, OP_SQR, 32'h7fff_8000, 32'h0, 4'b1000, 4'b0000, 5'd0, 5'(r), 2'(z));
        drive(1'b1, OP_ADD, 32'h8000_7fff, 32'h8000_7fff, 4'b0100, 4'b1000, 5'd0, 5'(r), 2'(z));
        drive(1'b1, OP_ADD, 32'hfffd_fffd, 32'h0000_0000, 4'b0000, 4'b0000, 5'd0, 5'(r), 2'(z));
        drive(1'b1, OP_SHIFT, 32'h8000_7fff, 32'h0, 4'b0000, 4'b0000, 5'd16, 5'(r), 2'(z));
        drive(1'b1, OP_SHIFT, 32'hffff_0001, 32'h0, 4'b0000, 4'b0000, 5'(r % 17), 5'(r), 2'(z));
        drive(1'b1, OP_COPY, 32'hff80_007f, 32'h0, 4'b0001, 4'b0000, 5'd0, 5'(r), 2'(z));
        drive(1'b1, OP_COPY, 32'h8000_8000, 32'h0, 4'b0110, 4'b0000, 5'd0, 5'(r), 2'(z));
      end
    end

    // back-to-back random operations, types and shifts
    for (int n = 0; n < count; n++)
      random_cycle();

    // idle, then a reset in mid-flight clears the output
    for (int n = 0; n < 6; n++)
      drive(1'b0, OP_ADD, '0, '0, '0, '0, '0, '0, '0);
    drive(1'b1, OP_MUL, 32'h1234_4321, 32'h7654_4567, 4'b0000, 4'b0000, 5'd0, 5'd0, 2'd3);
    expect_result.delete();
    @(negedge clk);
    valid = 1'b0;
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    if (result !== '0) begin
      errors++;
      $display("result %h after a reset in flight", result);
    end
    expect_result.delete();

    repeat (6) @(negedge clk);
    $display("lane_tb: %0d result checks, %0d part checks, %0d saturated, %0d errors", checks, part_checks,
             saturated, errors);
    $display("lane_tb: ADD %0d MUL %0d SQMAG %0d SQR %0d COPY %0d SHIFT %0d; z types %0d %0d %0d %0d",
             per_op[OP_ADD], per_op[OP_MUL], per_op[OP_SQMAG], per_op[OP_SQR], per_op[OP_COPY],
             per_op[OP_SHIFT], per_type[0], per_type[1], per_type[2], per_type[3]);
    if (errors == 0 && checks > count)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
