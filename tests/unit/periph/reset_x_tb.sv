`timescale 1ns / 1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         core_rst;
  logic         both_rst;
  logic         bist_active;
  logic         bist_pending;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [31:0]  ring_out_data;
  logic         mbist_done;
  logic         mbist_fail;
  logic         slice_bist_start;
  logic         seq_start;
  logic [9:0]   seq_start_pc;
  logic         seq_halt;
  logic         seq_err_clear;
  logic         seq_err_set;
  logic [3:0]   seq_err_set_code;
  logic         overflow_clear;
  logic         pm_ext_en;
  logic         pm_ext_ce;
  logic         pm_ext_we;
  logic [7:0]   pm_ext_addr;
  logic [127:0] pm_ext_wdata;
  logic         tb_ext_en;
  logic         tb_ext_ce;
  logic         tb_ext_we;
  logic [7:0]   tb_ext_addr;
  logic [255:0] tb_ext_wdata;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [3:0]   strm_en;
  logic [3:0]   strm_we;
  logic [7:0]   strm_sel;
  logic [31:0]  strm_addr;
  logic [255:0] strm_wdata;
  logic         fill_done;
  logic         fill_started;
  logic         drain_done;
  logic         stream_idle;
  logic         overflow;
  logic         block_open;
  logic [9:0]   fill_len;

  integer errors;

  always #0.4545 clk = !clk;
  always #5 ring_clk = !ring_clk;

  vpu_control u_control (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .core_rst        (core_rst),
    .both_rst        (both_rst),
    .ring_in_valid   (1'b0),
    .ring_in_sof     (1'b0),
    .ring_in_data    (32'd0),
    .ring_in_ready   (ring_in_ready),
    .ring_out_valid  (ring_out_valid),
    .ring_out_sof    (ring_out_sof),
    .ring_out_data   (ring_out_data),
    .ring_out_ready  (1'b1),
    .mbist_start     (1'b0),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .slice_bist_start(slice_bist_start),
    .slice_bist_done (4'd0),
    .slice_bist_fail (16'd0),
    .seq_start       (seq_start),
    .seq_start_pc    (seq_start_pc),
    .seq_halt        (seq_halt),
    .seq_err_clear   (seq_err_clear),
    .seq_err_set     (seq_err_set),
    .seq_err_set_code(seq_err_set_code),
    .seq_running     (1'b0),
    .seq_idle        (1'b1),
    .seq_err_code    (4'd0),
    .seq_err_pc      (10'd0),
    .cycles          (16'd0),
    .acc_re          (40'd0),
    .acc_im          (40'd0),
    .acc_index       (12'd0),
    .stream_idle     (stream_idle),
    .overflow        (overflow),
    .overflow_clear  (overflow_clear),
    .block_open      (block_open),
    .fill_len        (fill_len),
    .bist_active     (bist_active),
    .bist_pending    (bist_pending),
    .pm_ext_en       (pm_ext_en),
    .pm_ext_ce       (pm_ext_ce),
    .pm_ext_we       (pm_ext_we),
    .pm_ext_addr     (pm_ext_addr),
    .pm_ext_wdata    (pm_ext_wdata),
    .pm_rdata        (128'd0),
    .tb_ext_en       (tb_ext_en),
    .tb_ext_ce       (tb_ext_ce),
    .tb_ext_we       (tb_ext_we),
    .tb_ext_addr     (tb_ext_addr),
    .tb_ext_wdata    (tb_ext_wdata),
    .tb_rdata        (256'd0)
  );

  vpu_stream u_stream (
    .clk            (clk),
    .core_rst       (core_rst),
    .both_rst       (both_rst),
    .scan_en        (1'b0),
    .s_axis_tdata   (128'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .strm_en        (strm_en),
    .strm_we        (strm_we),
    .strm_sel       (strm_sel),
    .strm_addr      (strm_addr),
    .strm_wdata     (strm_wdata),
    .strm_rdata     (256'd0),
    .stream_set     (2'd3),
    .rot_fire       (1'b0),
    .rot_drain_beats(10'd0),
    .rot_flush      (1'b0),
    .fill_done      (fill_done),
    .fill_started   (fill_started),
    .drain_done     (drain_done),
    .bist_active    (bist_active),
    .bist_pending   (bist_pending),
    .stream_idle    (stream_idle),
    .overflow       (overflow),
    .overflow_clear (overflow_clear),
    .block_open     (block_open),
    .fill_len       (fill_len)
  );

  // control outputs of both modules
  wire [48:0] controls = {core_rst, both_rst, bist_active, bist_pending, ring_in_ready, ring_out_valid, ring_out_sof, mbist_done,
                          mbist_fail, slice_bist_start, seq_start, seq_halt, seq_err_clear, seq_err_set, overflow_clear,
                          pm_ext_en, pm_ext_ce, pm_ext_we, tb_ext_en, tb_ext_ce, tb_ext_we, s_axis_tready, m_axis_tvalid,
                          m_axis_tlast, strm_en, strm_we, fill_done, fill_started, drain_done, stream_idle, overflow,
                          block_open, fill_len};

  task check(input [8*40-1:0] when);
    if (^controls === 1'bx) begin
      errors = errors + 1;
      $display("ERROR %0s: unknown control output %b", when, controls);
    end
  endtask

  initial begin
    errors     = 0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #200;
    check("in reset");
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #300;
    if (core_rst !== 1'b0) begin
      errors = errors + 1;
      $display("ERROR core still in reset");
    end
    check("after reset");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
