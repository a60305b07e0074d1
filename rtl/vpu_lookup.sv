module vpu_lookup (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_enable,

  input  logic         index_load,
  input  logic [10:0]  lookup_index,
  input  logic [4:0]   lookup_shift_r,
  input  logic         lookup_narrow,

  input  logic         tb_ext_en,
  input  logic         tb_ext_ce,
  input  logic         tb_ext_we,
  input  logic [7:0]   tb_ext_addr,
  input  logic [255:0] tb_ext_wdata,
  output logic [255:0] tb_rdata,

  output logic [15:0]  lookup_re,
  output logic [15:0]  lookup_im
);

  logic valid5;
  logic valid6;
  logic valid7;
  logic valid8;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      valid8 <= 1'b0;
    end else begin
      valid5 <= index_load;
      valid6 <= valid5;
      valid7 <= valid6;
      valid8 <= valid7;
    end
  end

  // edge 5: index register
  logic        index_clk;
  logic [10:0] index;

  vpu_clock_gate u_index_gate (
    .clk        (clk),
    .enable     (index_load || core_rst),
    .test_enable(test_enable),
    .gated_clk  (index_clk)
  );

  always_ff @(posedge index_clk)
    index <= lookup_index;

  // edge 6: table row
  logic [2:0] entry6;

  vpu_sram_256x256 u_table (
    .clk  (clk),
    .ce   (tb_ext_en ? tb_ext_ce : valid5),
    .we   (tb_ext_en && tb_ext_we),
    .addr (tb_ext_en ? tb_ext_addr : index[10:3]),
    .wdata(tb_ext_wdata),
    .rdata(tb_rdata)
  );

  always_ff @(posedge clk) begin
    if (valid5)
      entry6 <= index[2:0];
  end

  // edge 7: entry select
  logic        entry_clk;
  logic [31:0] entry;

  vpu_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (valid6 || core_rst),
    .test_enable(test_enable),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk)
    entry <= tb_rdata[32*entry6 +: 32];

  // edge 8: shift with the rounding bit
  logic        shift_clk;
  logic [15:0] shifted_re;
  logic [15:0] shifted_im;
  logic        round_re;
  logic        round_im;
  logic [15:0] shifted_re8;
  logic [15:0] shifted_im8;
  logic        round_re8;
  logic        round_im8;

  vpu_round_shift #(.WIDTH(16)) u_shift_re (
    .value  (entry[15:0]),
    .shift  (lookup_shift_r),
    .shifted(shifted_re),
    .round  (round_re)
  );

  vpu_round_shift #(.WIDTH(16)) u_shift_im (
    .value  (entry[31:16]),
    .shift  (lookup_shift_r),
    .shifted(shifted_im),
    .round  (round_im)
  );

  vpu_clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (valid7 || core_rst),
    .test_enable(test_enable),
    .gated_clk  (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shifted_re8 <= shifted_re;
    shifted_im8 <= shifted_im;
    round_re8   <= round_re;
    round_im8   <= round_im;
  end

  // edge 9: round and saturate
  logic        result_clk;
  logic [15:0] result_re;
  logic [15:0] result_im;

  vpu_saturate #(.WIDTH(16)) u_saturate_re (
    .shifted(shifted_re8),
    .round  (round_re8),
    .narrow (lookup_narrow),
    .result (result_re)
  );

  vpu_saturate #(.WIDTH(16)) u_saturate_im (
    .shifted(shifted_im8),
    .round  (round_im8),
    .narrow (lookup_narrow),
    .result (result_im)
  );

  vpu_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (valid8 || core_rst),
    .test_enable(test_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    lookup_re <= result_re;
    lookup_im <= result_im;
  end

endmodule
