module vpu_reduce (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_enable,

  input  logic [71:0]  red_re,
  input  logic [71:0]  red_im,
  input  logic [47:0]  red_index,
  input  logic [3:0]   red_valid,

  input  logic         tree_load,
  input  logic         tree_max,
  input  logic         acc_load,
  input  logic         acc_first,
  input  logic [4:0]   write_shift_r,

  output logic [15:0]  reduce_re,
  output logic [15:0]  reduce_im,
  output logic [39:0]  acc_re,
  output logic [39:0]  acc_im,
  output logic [11:0]  acc_index
);

  logic signed [17:0] part_re [4];
  logic signed [17:0] part_im [4];
  logic        [11:0] part_index [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      part_re[s] = red_valid[s] ? red_re[18*s +: 18] : 18'sd0;
      part_im[s] = red_valid[s] ? red_im[18*s +: 18] : 18'sd0;
      part_index[s] = red_index[12*s +: 12];
    end
  end

  // tree sums
  logic signed [19:0] sum_re;
  logic signed [19:0] sum_im;

  assign sum_re = (20'(part_re[0]) + 20'(part_re[1])) + (20'(part_re[2]) + 20'(part_re[3]));
  assign sum_im = (20'(part_im[0]) + 20'(part_im[1])) + (20'(part_im[2]) + 20'(part_im[3]));

  // tree maximum: all six comparisons at once, ties to the lower slice
  logic [3:0] beats [4];
  logic [3:0] winner;
  logic signed [17:0] max_value;
  logic [11:0] max_index;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == j)
          beats[i][j] = 1'b1;
        else if (i < j)
          beats[i][j] = !red_valid[j] || (part_re[i] >= part_re[j]);
        else
          beats[i][j] = !red_valid[j] || (part_re[i] > part_re[j]);
      end
      winner[i] = red_valid[i] && (beats[i] == 4'b1111);
    end
    max_value = '0;
    max_index = '0;
    for (int i = 0; i < 4; i++) begin
      max_value |= winner[i] ? part_re[i] : 18'sd0;
      max_index |= winner[i] ? part_index[i] : 12'd0;
    end
  end

  // edge 8: tree register
  logic               tree_clk;
  logic signed [19:0] tree_re;
  logic signed [19:0] tree_im;
  logic        [11:0] tree_index;
  logic               tree_valid;
  logic               tree_is_max;

  vpu_clock_gate u_tree_gate (
    .clk        (clk),
    .enable     (tree_load || core_rst),
    .test_enable(test_enable),
    .gated_clk  (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    if (core_rst) begin
      tree_re     <= '0;
      tree_im     <= '0;
      tree_index  <= '0;
      tree_valid  <= 1'b0;
      tree_is_max <= 1'b0;
    end else if (tree_max) begin
      tree_re     <= 20'(max_value);
      tree_im     <= '0;
      tree_index  <= max_index;
      tree_valid  <= winner != 4'b0000;
      tree_is_max <= 1'b1;
    end else begin
      tree_re     <= sum_re;
      tree_im     <= sum_im;
      tree_index  <= '0;
      tree_valid  <= red_valid != 4'b0000;
      tree_is_max <= 1'b0;
    end
  end

  // edge 9: accumulators
  logic        acc_clk;
  logic        acc_is_max;
  logic [39:0] base_re;
  logic [39:0] base_im;
  logic [39:0] total_re;
  logic [39:0] total_im;
  logic        take;

  vpu_clock_gate u_acc_gate (
    .clk        (clk),
    .enable     (acc_load || core_rst),
    .test_enable(test_enable),
    .gated_clk  (acc_clk)
  );

  assign base_re = acc_first ? 40'd0 : acc_re;
  assign base_im = acc_first ? 40'd0 : acc_im;

  vpu_prefix_adder #(.WIDTH(40)) u_add_re (
    .a  (base_re),
    .b  (40'(tree_re)),
    .sum(total_re)
  );

  vpu_prefix_adder #(.WIDTH(40)) u_add_im (
    .a  (base_im),
    .b  (40'(tree_im)),
    .sum(total_im)
  );

  assign take = acc_first || (tree_valid && (tree_re > $signed(acc_re[19:0])));

  always_ff @(posedge acc_clk) begin
    if (core_rst) begin
      acc_re     <= '0;
      acc_im     <= '0;
      acc_index  <= '0;
      acc_is_max <= 1'b0;
    end else begin
      acc_is_max <= tree_is_max;
      acc_im     <= total_im;
      if (!tree_is_max) begin
        acc_re <= total_re;
      end else if (take) begin
        acc_re    <= 40'(tree_re);
        acc_index <= tree_index;
      end
    end
  end

  // downscale and saturate for the write crossbar at edge 10
  logic [39:0] shifted_re;
  logic [39:0] shifted_im;
  logic        round_re;
  logic        round_im;
  logic [15:0] scaled_re;
  logic [15:0] scaled_im;

  vpu_round_shift #(.WIDTH(40)) u_shift_re (
    .value  (acc_re),
    .shift  (write_shift_r),
    .shifted(shifted_re),
    .round  (round_re)
  );

  vpu_round_shift #(.WIDTH(40)) u_shift_im (
    .value  (acc_im),
    .shift  (write_shift_r),
    .shifted(shifted_im),
    .round  (round_im)
  );

  vpu_saturate #(.WIDTH(40)) u_saturate_re (
    .shifted(shifted_re),
    .round  (round_re),
    .narrow (1'b0),
    .result (scaled_re)
  );

  vpu_saturate #(.WIDTH(40)) u_saturate_im (
    .shifted(shifted_im),
    .round  (round_im),
    .narrow (1'b0),
    .result (scaled_im)
  );

  assign reduce_re = scaled_re;
  assign reduce_im = acc_is_max ? {4'd0, acc_index} : scaled_im;

endmodule
