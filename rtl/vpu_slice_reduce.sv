module vpu_slice_reduce (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [1:0]       valid,
  input  logic [3:0]       op,
  input  logic [11:0]      index,
  input  logic [1:0][16:0] x_re,
  input  logic [1:0][16:0] x_im,
  output logic [17:0]      red_re,
  output logic [17:0]      red_im,
  output logic [11:0]      red_index,
  output logic             red_valid
);

  import vpu_pkg::*;

  // lanes taking part, edge 6
  logic reduction;
  logic [1:0] member6;

  assign reduction = (op == OP_SUM) | (op == OP_MAX);

  always_ff @(posedge clk) begin
    if (rst) begin
      member6 <= 2'b00;
      red_valid <= 1'b0;
    end else begin
      member6 <= valid & {2{reduction}};
      red_valid <= |member6;
    end
  end

  // stage clocks
  logic enable6;
  logic enable7;
  logic clk6;
  logic clk7;

  assign enable6 = (|valid & reduction) | rst;

  // edge 7 stays on one cycle past the last partial so that the outputs return to zero
  assign enable7 = (|member6) | red_valid | rst;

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

  logic maximum6;
  logic [11:0] index6;

  always_ff @(posedge clk6) begin
    maximum6 <= op == OP_MAX;
    index6 <= index;
  end

  // sum over the lanes taking part
  logic [16:0] re0;
  logic [16:0] re1;
  logic [16:0] im0;
  logic [16:0] im1;
  logic [17:0] sum_re;
  logic [17:0] sum_im;

  assign re0 = member6[0] ? x_re[0] : 17'd0;
  assign re1 = member6[1] ? x_re[1] : 17'd0;
  assign im0 = member6[0] ? x_im[0] : 17'd0;
  assign im1 = member6[1] ? x_im[1] : 17'd0;
  assign sum_re = {re0[16], re0} + {re1[16], re1};
  assign sum_im = {im0[16], im0} + {im1[16], im1};

  // maximum; a tie goes to lane 0, the lower index
  logic lane1_larger;
  logic pick1;
  logic [16:0] largest;
  logic [11:0] index1;

  assign lane1_larger = $signed(x_re[1]) > $signed(x_re[0]);
  assign pick1 = member6[1] & (~member6[0] | lane1_larger);
  assign largest = pick1 ? x_re[1] : x_re[0];
  assign index1 = index6 + 12'd1;

  // edge 7
  always_ff @(posedge clk7) begin
    if (rst | ~(|member6)) begin
      red_re <= '0;
      red_im <= '0;
      red_index <= '0;
    end else if (maximum6) begin
      red_re <= {largest[16], largest};
      red_im <= '0;
      red_index <= pick1 ? index1 : index6;
    end else begin
      red_re <= sum_re;
      red_im <= sum_im;
      red_index <= '0;
    end
  end

endmodule
