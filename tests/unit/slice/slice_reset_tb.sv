module slice_reset_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] scan_out;
  logic mbist_done;
  logic [3:0] mbist_fail;
  logic [63:0] rd_x_data;
  logic [63:0] rd_y_data;
  logic [63:0] res_data;
  logic [17:0] red_re;
  logic [17:0] red_im;
  logic [11:0] red_index;
  logic red_valid;
  logic [63:0] strm_rdata;

  // inputs other than the reset stay unknown, as they may be while the top is itself in reset
  logic [63:0] unknown = 'x;

  vpu_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (unknown[1:0]),
    .scan_out   (scan_out),
    .mbist_start(1'b0),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .bank_x_en  (1'b0),
    .bank_x_sel (unknown[1:0]),
    .bank_x_addr(unknown[7:0]),
    .bank_y_en  (1'b0),
    .bank_y_sel (unknown[1:0]),
    .bank_y_addr(unknown[7:0]),
    .bank_z_en  (1'b0),
    .bank_z_sel (unknown[1:0]),
    .bank_z_addr(unknown[7:0]),
    .bank_z_data(unknown),
    .rd_x_data  (rd_x_data),
    .rd_y_data  (rd_y_data),
    .lane_x     (unknown),
    .lane_y     (unknown),
    .ctl_valid  (2'b00),
    .ctl_op     (unknown[3:0]),
    .ctl_pre_x  (unknown[3:0]),
    .ctl_pre_y  (unknown[3:0]),
    .ctl_shift_r(unknown[4:0]),
    .ctl_shift_l(unknown[4:0]),
    .ctl_ztype  (unknown[1:0]),
    .ctl_index  (unknown[11:0]),
    .res_data   (res_data),
    .red_re     (red_re),
    .red_im     (red_im),
    .red_index  (red_index),
    .red_valid  (red_valid),
    .strm_en    (1'b0),
    .strm_we    (unknown[0]),
    .strm_sel   (unknown[1:0]),
    .strm_addr  (unknown[7:0]),
    .strm_wdata (unknown),
    .strm_rdata (strm_rdata)
  );

  always #5 clk = ~clk;

  logic [311:0] outputs;

  assign outputs = {scan_out, mbist_done, mbist_fail, rd_x_data, rd_y_data, res_data, red_re, red_im, red_index,
                    red_valid, strm_rdata};

  // two edges of reset set every output; they then hold while idle
  initial begin
    int errors;
    errors = 0;
    repeat (2) @(negedge clk);
    if (^outputs === 1'bx) begin
      errors++;
      $display("an output is unknown after two edges of reset");
    end
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    if (^outputs === 1'bx) begin
      errors++;
      $display("an output is unknown after reset");
    end
    if (outputs !== '0) begin
      errors++;
      $display("an output is not at its reset value");
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
