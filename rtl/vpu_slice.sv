module vpu_slice #(
  parameter int LANES_PER_SLICE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [3:0]  mbist_fail,
  input  logic        bank_x_en,
  input  logic [1:0]  bank_x_sel,
  input  logic [7:0]  bank_x_addr,
  input  logic        bank_y_en,
  input  logic [1:0]  bank_y_sel,
  input  logic [7:0]  bank_y_addr,
  input  logic        bank_z_en,
  input  logic [1:0]  bank_z_sel,
  input  logic [7:0]  bank_z_addr,
  input  logic [63:0] bank_z_data,
  output logic [63:0] rd_x_data,
  output logic [63:0] rd_y_data,
  input  logic [63:0] lane_x,
  input  logic [63:0] lane_y,
  input  logic [1:0]  ctl_valid,
  input  logic [3:0]  ctl_op,
  input  logic [3:0]  ctl_pre_x,
  input  logic [3:0]  ctl_pre_y,
  input  logic [4:0]  ctl_shift_r,
  input  logic [4:0]  ctl_shift_l,
  input  logic [1:0]  ctl_ztype,
  input  logic [11:0] ctl_index,
  output logic [63:0] res_data,
  output logic [17:0] red_re,
  output logic [17:0] red_im,
  output logic [11:0] red_index,
  output logic        red_valid,
  input  logic        strm_en,
  input  logic        strm_we,
  input  logic [1:0]  strm_sel,
  input  logic [7:0]  strm_addr,
  input  logic [63:0] strm_wdata,
  output logic [63:0] strm_rdata
);

  // chains are stitched at scan insertion
  assign scan_out = 2'b00;

  // reset pipeline; test_mode hands the port to the logic so that scan controls the reset
  logic rst_hold;
  logic rst;

  always_ff @(posedge clk) begin
    rst_hold <= ~rst_n;
  end

  assign rst = test_mode ? ~rst_n : rst_hold;

  // edge 1: read and stream requests
  logic x_en1;
  logic [1:0] x_sel1;
  logic [7:0] x_addr1;
  logic y_en1;
  logic [1:0] y_sel1;
  logic [7:0] y_addr1;
  logic strm_en1;
  logic strm_we1;
  logic [1:0] strm_sel1;
  logic [7:0] strm_addr1;
  logic [63:0] strm_wdata1;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_en1 <= 1'b0;
      y_en1 <= 1'b0;
      strm_en1 <= 1'b0;
    end else begin
      x_en1 <= bank_x_en;
      y_en1 <= bank_y_en;
      strm_en1 <= strm_en;
    end
  end

  always_ff @(posedge clk) begin
    x_sel1 <= bank_x_sel;
    x_addr1 <= bank_x_addr;
    y_sel1 <= bank_y_sel;
    y_addr1 <= bank_y_addr;
    strm_we1 <= strm_we;
    strm_sel1 <= strm_sel;
    strm_addr1 <= strm_addr;
    strm_wdata1 <= strm_wdata;
  end

  // edge 11: result writes
  logic z_en11;
  logic [1:0] z_sel11;
  logic [7:0] z_addr11;
  logic [63:0] z_data11;

  always_ff @(posedge clk) begin
    if (rst)
      z_en11 <= 1'b0;
    else
      z_en11 <= bank_z_en;
  end

  always_ff @(posedge clk) begin
    z_sel11 <= bank_z_sel;
    z_addr11 <= bank_z_addr;
    z_data11 <= bank_z_data;
  end

  // memory bist
  logic bist_busy;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic [63:0] bist_wdata;
  logic [3:0][63:0] bank_rdata;

  vpu_slice_bist u_bist (
    .clk        (clk),
    .rst        (rst),
    .mbist_start(mbist_start),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .busy       (bist_busy),
    .mem_ce     (bist_ce),
    .mem_we     (bist_we),
    .mem_addr   (bist_addr),
    .mem_wdata  (bist_wdata),
    .mem_rdata  (bank_rdata)
  );

  // banks; the SRAM takes the address at edge 2 and the write at edge 12
  for (genvar b = 0; b < 4; b++) begin : bank
    vpu_bank #(
      .BANK(2'(b))
    ) u_bank (
      .clk       (clk),
      .x_en      (x_en1),
      .x_sel     (x_sel1),
      .x_addr    (x_addr1),
      .y_en      (y_en1),
      .y_sel     (y_sel1),
      .y_addr    (y_addr1),
      .z_en      (z_en11),
      .z_sel     (z_sel11),
      .z_addr    (z_addr11),
      .z_data    (z_data11),
      .strm_en   (strm_en1),
      .strm_we   (strm_we1),
      .strm_sel  (strm_sel1),
      .strm_addr (strm_addr1),
      .strm_wdata(strm_wdata1),
      .bist_busy (bist_busy),
      .bist_ce   (bist_ce),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_wdata(bist_wdata),
      .rdata     (bank_rdata[b])
    );
  end

  // edge 2: which bank each read went to
  logic x_read2;
  logic [1:0] x_sel2;
  logic y_read2;
  logic [1:0] y_sel2;
  logic strm_read2;
  logic [1:0] strm_sel2;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_read2 <= 1'b0;
      y_read2 <= 1'b0;
      strm_read2 <= 1'b0;
    end else begin
      x_read2 <= x_en1;
      y_read2 <= y_en1;
      strm_read2 <= strm_en1 & ~strm_we1;
    end
  end

  always_ff @(posedge clk) begin
    x_sel2 <= x_sel1;
    y_sel2 <= y_sel1;
    strm_sel2 <= strm_sel1;
  end

  // edge 3: read words, loaded only by a read
  logic x_enable3;
  logic y_enable3;
  logic strm_enable3;
  logic x_clk3;
  logic y_clk3;
  logic strm_clk3;

  assign x_enable3 = x_read2 | rst;
  assign y_enable3 = y_read2 | rst;
  assign strm_enable3 = strm_read2 | rst;

  vpu_clock_gate u_gate_x3 (
    .clk        (clk),
    .enable     (x_enable3),
    .test_enable(scan_en),
    .gated_clk  (x_clk3)
  );

  vpu_clock_gate u_gate_y3 (
    .clk        (clk),
    .enable     (y_enable3),
    .test_enable(scan_en),
    .gated_clk  (y_clk3)
  );

  vpu_clock_gate u_gate_strm3 (
    .clk        (clk),
    .enable     (strm_enable3),
    .test_enable(scan_en),
    .gated_clk  (strm_clk3)
  );

  always_ff @(posedge x_clk3) begin
    if (rst)
      rd_x_data <= '0;
    else
      rd_x_data <= bank_rdata[x_sel2];
  end

  always_ff @(posedge y_clk3) begin
    if (rst)
      rd_y_data <= '0;
    else
      rd_y_data <= bank_rdata[y_sel2];
  end

  always_ff @(posedge strm_clk3) begin
    if (rst)
      strm_rdata <= '0;
    else
      strm_rdata <= bank_rdata[strm_sel2];
  end

  // edge 5: lane operands and instruction fields
  logic [63:0] x5;
  logic [63:0] y5;
  logic [1:0] valid5;
  logic [3:0] op5;
  logic [3:0] pre_x5;
  logic [3:0] pre_y5;
  logic [4:0] shift_r5;
  logic [4:0] shift_l5;
  logic [1:0] ztype5;
  logic [11:0] index5;

  always_ff @(posedge clk) begin
    if (rst)
      valid5 <= '0;
    else
      valid5 <= ctl_valid;
  end

  always_ff @(posedge clk) begin
    x5 <= lane_x;
    y5 <= lane_y;
    op5 <= ctl_op;
    pre_x5 <= ctl_pre_x;
    pre_y5 <= ctl_pre_y;
    shift_r5 <= ctl_shift_r;
    shift_l5 <= ctl_shift_l;
    ztype5 <= ctl_ztype;
    index5 <= ctl_index;
  end

  // lanes, edges 6 to 9
  logic [LANES_PER_SLICE-1:0][16:0] x_re6;
  logic [LANES_PER_SLICE-1:0][16:0] x_im6;

  for (genvar l = 0; l < LANES_PER_SLICE; l++) begin : lane
    vpu_lane u_lane (
      .clk    (clk),
      .rst    (rst),
      .scan_en(scan_en),
      .valid  (valid5[l]),
      .op     (op5),
      .pre_x  (pre_x5),
      .pre_y  (pre_y5),
      .shift_r(shift_r5),
      .shift_l(shift_l5),
      .ztype  (ztype5),
      .x      (x5[32*l +: 32]),
      .y      (y5[32*l +: 32]),
      .x_re   (x_re6[l]),
      .x_im   (x_im6[l]),
      .result (res_data[32*l +: 32])
    );
  end

  // reduction partial, edge 7
  vpu_slice_reduce u_reduce (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .valid    (valid5),
    .op       (op5),
    .index    (index5),
    .x_re     (x_re6),
    .x_im     (x_im6),
    .red_re   (red_re),
    .red_im   (red_im),
    .red_index(red_index),
    .red_valid(red_valid)
  );

endmodule
