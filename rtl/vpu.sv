module vpu (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  input  logic [31:0]  ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic         ring_out_sof,
  output logic [31:0]  ring_out_data,
  input  logic         ring_out_ready,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // top chains are stitched at scan insertion
  assign scan_out[13:8] = 6'b000000;

  // control and status
  logic         core_rst;
  logic         both_rst;
  logic         slice_rst_n;
  logic         slice_bist_start;
  logic [3:0]   slice_bist_done;
  logic [15:0]  slice_bist_fail;
  logic         seq_start;
  logic [9:0]   seq_start_pc;
  logic         seq_halt;
  logic         seq_err_clear;
  logic         seq_err_set;
  logic [3:0]   seq_err_set_code;
  logic         seq_running;
  logic         seq_idle;
  logic [3:0]   seq_err_code;
  logic [9:0]   seq_err_pc;
  logic [15:0]  cycles;
  logic [39:0]  acc_re;
  logic [39:0]  acc_im;
  logic [11:0]  acc_index;
  logic         stream_idle;
  logic         overflow;
  logic         overflow_clear;
  logic         block_open;
  logic [9:0]   fill_len;
  logic         bist_active;
  logic         bist_pending;
  logic         pm_ext_en;
  logic         pm_ext_ce;
  logic         pm_ext_we;
  logic [7:0]   pm_ext_addr;
  logic [127:0] pm_ext_wdata;
  logic [127:0] pm_rdata;
  logic         tb_ext_en;
  logic         tb_ext_ce;
  logic         tb_ext_we;
  logic [7:0]   tb_ext_addr;
  logic [255:0] tb_ext_wdata;
  logic [255:0] tb_rdata;

  assign slice_rst_n = ~core_rst;

  vpu_control u_control (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .core_rst        (core_rst),
    .both_rst        (both_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_sof     (ring_in_sof),
    .ring_in_data    (ring_in_data),
    .ring_in_ready   (ring_in_ready),
    .ring_out_valid  (ring_out_valid),
    .ring_out_sof    (ring_out_sof),
    .ring_out_data   (ring_out_data),
    .ring_out_ready  (ring_out_ready),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .slice_bist_start(slice_bist_start),
    .slice_bist_done (slice_bist_done),
    .slice_bist_fail (slice_bist_fail),
    .seq_start       (seq_start),
    .seq_start_pc    (seq_start_pc),
    .seq_halt        (seq_halt),
    .seq_err_clear   (seq_err_clear),
    .seq_err_set     (seq_err_set),
    .seq_err_set_code(seq_err_set_code),
    .seq_running     (seq_running),
    .seq_idle        (seq_idle),
    .seq_err_code    (seq_err_code),
    .seq_err_pc      (seq_err_pc),
    .cycles          (cycles),
    .acc_re          (acc_re),
    .acc_im          (acc_im),
    .acc_index       (acc_index),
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
    .pm_rdata        (pm_rdata),
    .tb_ext_en       (tb_ext_en),
    .tb_ext_ce       (tb_ext_ce),
    .tb_ext_we       (tb_ext_we),
    .tb_ext_addr     (tb_ext_addr),
    .tb_ext_wdata    (tb_ext_wdata),
    .tb_rdata        (tb_rdata)
  );

  // stream ports
  logic [3:0]   strm_en;
  logic [3:0]   strm_we;
  logic [7:0]   strm_sel;
  logic [31:0]  strm_addr;
  logic [255:0] strm_wdata;
  logic [255:0] strm_rdata;
  logic [1:0]   stream_set;
  logic         rot_fire;
  logic [9:0]   rot_drain_beats;
  logic         rot_flush;
  logic         fill_done;
  logic         fill_started;
  logic         drain_done;

  vpu_stream u_stream (
    .clk            (clk),
    .core_rst       (core_rst),
    .both_rst       (both_rst),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .strm_en        (strm_en),
    .strm_we        (strm_we),
    .strm_sel       (strm_sel),
    .strm_addr      (strm_addr),
    .strm_wdata     (strm_wdata),
    .strm_rdata     (strm_rdata),
    .stream_set     (stream_set),
    .rot_fire       (rot_fire),
    .rot_drain_beats(rot_drain_beats),
    .rot_flush      (rot_flush),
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

  // sequencer
  logic [2:0]  agen_cfg_write;
  logic [1:0]  agen_cfg_field;
  logic [17:0] agen_cfg_value;
  logic [2:0]  agen_start;
  logic [2:0]  agen_step;
  logic [2:0]  agen_issue;
  logic [1:0]  x_words_log2;
  logic [1:0]  y_words_log2;
  logic [1:0]  z_words_log2;
  logic        iss_valid;
  logic [3:0]  iss_op;
  logic [1:0]  iss_xtype;
  logic [1:0]  iss_ytype;
  logic [1:0]  iss_ztype;
  logic [3:0]  iss_pre_x;
  logic [3:0]  iss_pre_y;
  logic [4:0]  iss_shift_r;
  logic [4:0]  iss_shift_l;
  logic [8:0]  iss_group;
  logic [2:0]  iss_last_lane;
  logic [2:0]  iss_elem;
  logic        iss_first;
  logic        iss_last;
  logic        iss_zwrite;
  logic [1:0]  iss_xset;
  logic [1:0]  iss_yset;
  logic [1:0]  iss_zset;
  logic [15:0] iss_stamp;
  logic        done_last;
  logic [15:0] done_stamp;

  vpu_seq u_seq (
    .clk             (clk),
    .core_rst        (core_rst),
    .seq_start       (seq_start),
    .seq_start_pc    (seq_start_pc),
    .seq_halt        (seq_halt),
    .seq_err_clear   (seq_err_clear),
    .seq_err_set     (seq_err_set),
    .seq_err_set_code(seq_err_set_code),
    .seq_running     (seq_running),
    .seq_idle        (seq_idle),
    .seq_err_code    (seq_err_code),
    .seq_err_pc      (seq_err_pc),
    .cycles          (cycles),
    .pm_ext_en       (pm_ext_en),
    .pm_ext_ce       (pm_ext_ce),
    .pm_ext_we       (pm_ext_we),
    .pm_ext_addr     (pm_ext_addr),
    .pm_ext_wdata    (pm_ext_wdata),
    .pm_rdata        (pm_rdata),
    .fill_done       (fill_done),
    .fill_started    (fill_started),
    .drain_done      (drain_done),
    .stream_set      (stream_set),
    .rot_fire        (rot_fire),
    .rot_drain_beats (rot_drain_beats),
    .rot_flush       (rot_flush),
    .agen_cfg_write  (agen_cfg_write),
    .agen_cfg_field  (agen_cfg_field),
    .agen_cfg_value  (agen_cfg_value),
    .agen_start      (agen_start),
    .agen_step       (agen_step),
    .agen_issue      (agen_issue),
    .x_words_log2    (x_words_log2),
    .y_words_log2    (y_words_log2),
    .z_words_log2    (z_words_log2),
    .iss_valid       (iss_valid),
    .iss_op          (iss_op),
    .iss_xtype       (iss_xtype),
    .iss_ytype       (iss_ytype),
    .iss_ztype       (iss_ztype),
    .iss_pre_x       (iss_pre_x),
    .iss_pre_y       (iss_pre_y),
    .iss_shift_r     (iss_shift_r),
    .iss_shift_l     (iss_shift_l),
    .iss_group       (iss_group),
    .iss_last_lane   (iss_last_lane),
    .iss_elem        (iss_elem),
    .iss_first       (iss_first),
    .iss_last        (iss_last),
    .iss_zwrite      (iss_zwrite),
    .iss_xset        (iss_xset),
    .iss_yset        (iss_yset),
    .iss_zset        (iss_zset),
    .iss_stamp       (iss_stamp),
    .done_last       (done_last),
    .done_stamp      (done_stamp)
  );

  // address generators
  logic [9:0] x_addr;
  logic [9:0] y_addr;
  logic [9:0] z_addr;
  logic [3:0] x_slice_en;
  logic [3:0] y_slice_en;

  vpu_agen u_agen_x (
    .clk       (clk),
    .core_rst  (core_rst),
    .cfg_write (agen_cfg_write[0]),
    .cfg_field (agen_cfg_field),
    .cfg_value (agen_cfg_value),
    .start     (agen_start[0]),
    .step      (agen_step[0]),
    .issue     (agen_issue[0]),
    .words_log2(x_words_log2),
    .addr      (x_addr),
    .slice_en  (x_slice_en)
  );

  vpu_agen u_agen_y (
    .clk       (clk),
    .core_rst  (core_rst),
    .cfg_write (agen_cfg_write[1]),
    .cfg_field (agen_cfg_field),
    .cfg_value (agen_cfg_value),
    .start     (agen_start[1]),
    .step      (agen_step[1]),
    .issue     (agen_issue[1]),
    .words_log2(y_words_log2),
    .addr      (y_addr),
    .slice_en  (y_slice_en)
  );

  vpu_agen #(.SLICE_ENABLES(1'b0)) u_agen_z (
    .clk       (clk),
    .core_rst  (core_rst),
    .cfg_write (agen_cfg_write[2]),
    .cfg_field (agen_cfg_field),
    .cfg_value (agen_cfg_value),
    .start     (agen_start[2]),
    .step      (agen_step[2]),
    .issue     (agen_issue[2]),
    .words_log2(z_words_log2),
    .addr      (z_addr),
    .slice_en  ()
  );

  // operand trip controls
  logic        read_lookup;
  logic [1:0]  read_xtype;
  logic [1:0]  read_ytype;
  logic [1:0]  read_x_offset;
  logic [1:0]  read_y_offset;
  logic [3:0]  read_x_en;
  logic [3:0]  read_y_en;
  logic [2:0]  read_elem;
  logic [3:0]  ctl_op;
  logic [3:0]  ctl_pre_x;
  logic [3:0]  ctl_pre_y;
  logic [4:0]  ctl_shift_r;
  logic [4:0]  ctl_shift_l;
  logic [1:0]  ctl_ztype;
  logic [8:0]  ctl_group;
  logic [7:0]  ctl_lane_valid;
  logic        ctl_lookup;
  logic        tree_load;
  logic        tree_max;
  logic        acc_load;
  logic        acc_first;
  logic [4:0]  lookup_shift_r;
  logic        lookup_narrow;
  logic        write_valid;
  logic [3:0]  write_op;
  logic [1:0]  write_ztype;
  logic [4:0]  write_shift_r;
  logic [2:0]  write_elem;
  logic [2:0]  write_last_lane;
  logic        write_zwrite;
  logic [1:0]  write_zset;
  logic [9:0]  write_zaddr;

  vpu_trip u_trip (
    .clk            (clk),
    .core_rst       (core_rst),
    .iss_valid      (iss_valid),
    .iss_op         (iss_op),
    .iss_xtype      (iss_xtype),
    .iss_ytype      (iss_ytype),
    .iss_ztype      (iss_ztype),
    .iss_pre_x      (iss_pre_x),
    .iss_pre_y      (iss_pre_y),
    .iss_shift_r    (iss_shift_r),
    .iss_shift_l    (iss_shift_l),
    .iss_group      (iss_group),
    .iss_last_lane  (iss_last_lane),
    .iss_elem       (iss_elem),
    .iss_first      (iss_first),
    .iss_last       (iss_last),
    .iss_zwrite     (iss_zwrite),
    .iss_zset       (iss_zset),
    .iss_stamp      (iss_stamp),
    .x_offset       (x_addr[1:0]),
    .y_offset       (y_addr[1:0]),
    .x_slice_en     (x_slice_en),
    .y_slice_en     (y_slice_en),
    .z_addr         (z_addr),
    .read_lookup    (read_lookup),
    .read_xtype     (read_xtype),
    .read_ytype     (read_ytype),
    .read_x_offset  (read_x_offset),
    .read_y_offset  (read_y_offset),
    .read_x_en      (read_x_en),
    .read_y_en      (read_y_en),
    .read_elem      (read_elem),
    .ctl_op         (ctl_op),
    .ctl_pre_x      (ctl_pre_x),
    .ctl_pre_y      (ctl_pre_y),
    .ctl_shift_r    (ctl_shift_r),
    .ctl_shift_l    (ctl_shift_l),
    .ctl_ztype      (ctl_ztype),
    .ctl_group      (ctl_group),
    .ctl_lane_valid (ctl_lane_valid),
    .ctl_lookup     (ctl_lookup),
    .tree_load      (tree_load),
    .tree_max       (tree_max),
    .acc_load       (acc_load),
    .acc_first      (acc_first),
    .lookup_shift_r (lookup_shift_r),
    .lookup_narrow  (lookup_narrow),
    .write_valid    (write_valid),
    .write_op       (write_op),
    .write_ztype    (write_ztype),
    .write_shift_r  (write_shift_r),
    .write_elem     (write_elem),
    .write_last_lane(write_last_lane),
    .write_zwrite   (write_zwrite),
    .write_zset     (write_zset),
    .write_zaddr    (write_zaddr),
    .done_last      (done_last),
    .done_stamp     (done_stamp)
  );

  // read crossbar
  logic [255:0] rd_x_data;
  logic [255:0] rd_y_data;
  logic [255:0] lane_x;
  logic [255:0] lane_y;
  logic [10:0]  lookup_index;

  vpu_rdxbar u_rdxbar (
    .clk          (clk),
    .core_rst     (core_rst),
    .test_enable  (scan_en),
    .read_lookup  (read_lookup),
    .read_xtype   (read_xtype),
    .read_ytype   (read_ytype),
    .read_x_offset(read_x_offset),
    .read_y_offset(read_y_offset),
    .read_x_en    (read_x_en),
    .read_y_en    (read_y_en),
    .read_elem    (read_elem),
    .rd_x_data    (rd_x_data),
    .rd_y_data    (rd_y_data),
    .lane_x       (lane_x),
    .lane_y       (lane_y),
    .lookup_index (lookup_index)
  );

  // lookup path
  logic [15:0] lookup_re;
  logic [15:0] lookup_im;

  vpu_lookup u_lookup (
    .clk           (clk),
    .core_rst      (core_rst),
    .test_enable   (scan_en),
    .index_load    (ctl_lookup),
    .lookup_index  (lookup_index),
    .lookup_shift_r(lookup_shift_r),
    .lookup_narrow (lookup_narrow),
    .tb_ext_en     (tb_ext_en),
    .tb_ext_ce     (tb_ext_ce),
    .tb_ext_we     (tb_ext_we),
    .tb_ext_addr   (tb_ext_addr),
    .tb_ext_wdata  (tb_ext_wdata),
    .tb_rdata      (tb_rdata),
    .lookup_re     (lookup_re),
    .lookup_im     (lookup_im)
  );

  // reduction tree and accumulators
  logic [71:0] red_re;
  logic [71:0] red_im;
  logic [47:0] red_index;
  logic [3:0]  red_valid;
  logic [15:0] reduce_re;
  logic [15:0] reduce_im;

  vpu_reduce u_reduce (
    .clk          (clk),
    .core_rst     (core_rst),
    .test_enable  (scan_en),
    .red_re       (red_re),
    .red_im       (red_im),
    .red_index    (red_index),
    .red_valid    (red_valid),
    .tree_load    (tree_load),
    .tree_max     (tree_max),
    .acc_load     (acc_load),
    .acc_first    (acc_first),
    .write_shift_r(write_shift_r),
    .reduce_re    (reduce_re),
    .reduce_im    (reduce_im),
    .acc_re       (acc_re),
    .acc_im       (acc_im),
    .acc_index    (acc_index)
  );

  // write crossbar
  logic [255:0] res_data;
  logic [3:0]   bank_z_en;
  logic [1:0]   bank_z_sel;
  logic [7:0]   bank_z_addr;
  logic [255:0] bank_z_data;

  vpu_wrxbar u_wrxbar (
    .clk            (clk),
    .core_rst       (core_rst),
    .test_enable    (scan_en),
    .write_valid    (write_valid),
    .write_op       (write_op),
    .write_ztype    (write_ztype),
    .write_elem     (write_elem),
    .write_last_lane(write_last_lane),
    .write_zwrite   (write_zwrite),
    .write_zset     (write_zset),
    .write_zaddr    (write_zaddr),
    .res_data       (res_data),
    .lookup_re      (lookup_re),
    .lookup_im      (lookup_im),
    .reduce_re      (reduce_re),
    .reduce_im      (reduce_im),
    .bank_z_en      (bank_z_en),
    .bank_z_sel     (bank_z_sel),
    .bank_z_addr    (bank_z_addr),
    .bank_z_data    (bank_z_data)
  );

  // slices
  vpu_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .mbist_start(slice_bist_start),
    .mbist_done (slice_bist_done[0]),
    .mbist_fail (slice_bist_fail[3:0]),
    .bank_x_en  (x_slice_en[0]),
    .bank_x_sel (iss_xset),
    .bank_x_addr(x_addr[9:2]),
    .bank_y_en  (y_slice_en[0]),
    .bank_y_sel (iss_yset),
    .bank_y_addr(y_addr[9:2]),
    .bank_z_en  (bank_z_en[0]),
    .bank_z_sel (bank_z_sel),
    .bank_z_addr(bank_z_addr),
    .bank_z_data(bank_z_data[63:0]),
    .rd_x_data  (rd_x_data[63:0]),
    .rd_y_data  (rd_y_data[63:0]),
    .lane_x     (lane_x[63:0]),
    .lane_y     (lane_y[63:0]),
    .ctl_valid  (ctl_lane_valid[1:0]),
    .ctl_op     (ctl_op),
    .ctl_pre_x  (ctl_pre_x),
    .ctl_pre_y  (ctl_pre_y),
    .ctl_shift_r(ctl_shift_r),
    .ctl_shift_l(ctl_shift_l),
    .ctl_ztype  (ctl_ztype),
    .ctl_index  ({ctl_group, 2'd0, 1'b0}),
    .res_data   (res_data[63:0]),
    .red_re     (red_re[17:0]),
    .red_im     (red_im[17:0]),
    .red_index  (red_index[11:0]),
    .red_valid  (red_valid[0]),
    .strm_en    (strm_en[0]),
    .strm_we    (strm_we[0]),
    .strm_sel   (strm_sel[1:0]),
    .strm_addr  (strm_addr[7:0]),
    .strm_wdata (strm_wdata[63:0]),
    .strm_rdata (strm_rdata[63:0])
  );

  vpu_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .mbist_start(slice_bist_start),
    .mbist_done (slice_bist_done[1]),
    .mbist_fail (slice_bist_fail[7:4]),
    .bank_x_en  (x_slice_en[1]),
    .bank_x_sel (iss_xset),
    .bank_x_addr(x_addr[9:2]),
    .bank_y_en  (y_slice_en[1]),
    .bank_y_sel (iss_yset),
    .bank_y_addr(y_addr[9:2]),
    .bank_z_en  (bank_z_en[1]),
    .bank_z_sel (bank_z_sel),
    .bank_z_addr(bank_z_addr),
    .bank_z_data(bank_z_data[127:64]),
    .rd_x_data  (rd_x_data[127:64]),
    .rd_y_data  (rd_y_data[127:64]),
    .lane_x     (lane_x[127:64]),
    .lane_y     (lane_y[127:64]),
    .ctl_valid  (ctl_lane_valid[3:2]),
    .ctl_op     (ctl_op),
    .ctl_pre_x  (ctl_pre_x),
    .ctl_pre_y  (ctl_pre_y),
    .ctl_shift_r(ctl_shift_r),
    .ctl_shift_l(ctl_shift_l),
    .ctl_ztype  (ctl_ztype),
    .ctl_index  ({ctl_group, 2'd1, 1'b0}),
    .res_data   (res_data[127:64]),
    .red_re     (red_re[35:18]),
    .red_im     (red_im[35:18]),
    .red_index  (red_index[23:12]),
    .red_valid  (red_valid[1]),
    .strm_en    (strm_en[1]),
    .strm_we    (strm_we[1]),
    .strm_sel   (strm_sel[3:2]),
    .strm_addr  (strm_addr[15:8]),
    .strm_wdata (strm_wdata[127:64]),
    .strm_rdata (strm_rdata[127:64])
  );

  vpu_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .mbist_start(slice_bist_start),
    .mbist_done (slice_bist_done[2]),
    .mbist_fail (slice_bist_fail[11:8]),
    .bank_x_en  (x_slice_en[2]),
    .bank_x_sel (iss_xset),
    .bank_x_addr(x_addr[9:2]),
    .bank_y_en  (y_slice_en[2]),
    .bank_y_sel (iss_yset),
    .bank_y_addr(y_addr[9:2]),
    .bank_z_en  (bank_z_en[2]),
    .bank_z_sel (bank_z_sel),
    .bank_z_addr(bank_z_addr),
    .bank_z_data(bank_z_data[191:128]),
    .rd_x_data  (rd_x_data[191:128]),
    .rd_y_data  (rd_y_data[191:128]),
    .lane_x     (lane_x[191:128]),
    .lane_y     (lane_y[191:128]),
    .ctl_valid  (ctl_lane_valid[5:4]),
    .ctl_op     (ctl_op),
    .ctl_pre_x  (ctl_pre_x),
    .ctl_pre_y  (ctl_pre_y),
    .ctl_shift_r(ctl_shift_r),
    .ctl_shift_l(ctl_shift_l),
    .ctl_ztype  (ctl_ztype),
    .ctl_index  ({ctl_group, 2'd2, 1'b0}),
    .res_data   (res_data[191:128]),
    .red_re     (red_re[53:36]),
    .red_im     (red_im[53:36]),
    .red_index  (red_index[35:24]),
    .red_valid  (red_valid[2]),
    .strm_en    (strm_en[2]),
    .strm_we    (strm_we[2]),
    .strm_sel   (strm_sel[5:4]),
    .strm_addr  (strm_addr[23:16]),
    .strm_wdata (strm_wdata[191:128]),
    .strm_rdata (strm_rdata[191:128])
  );

  vpu_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .mbist_start(slice_bist_start),
    .mbist_done (slice_bist_done[3]),
    .mbist_fail (slice_bist_fail[15:12]),
    .bank_x_en  (x_slice_en[3]),
    .bank_x_sel (iss_xset),
    .bank_x_addr(x_addr[9:2]),
    .bank_y_en  (y_slice_en[3]),
    .bank_y_sel (iss_yset),
    .bank_y_addr(y_addr[9:2]),
    .bank_z_en  (bank_z_en[3]),
    .bank_z_sel (bank_z_sel),
    .bank_z_addr(bank_z_addr),
    .bank_z_data(bank_z_data[255:192]),
    .rd_x_data  (rd_x_data[255:192]),
    .rd_y_data  (rd_y_data[255:192]),
    .lane_x     (lane_x[255:192]),
    .lane_y     (lane_y[255:192]),
    .ctl_valid  (ctl_lane_valid[7:6]),
    .ctl_op     (ctl_op),
    .ctl_pre_x  (ctl_pre_x),
    .ctl_pre_y  (ctl_pre_y),
    .ctl_shift_r(ctl_shift_r),
    .ctl_shift_l(ctl_shift_l),
    .ctl_ztype  (ctl_ztype),
    .ctl_index  ({ctl_group, 2'd3, 1'b0}),
    .res_data   (res_data[255:192]),
    .red_re     (red_re[71:54]),
    .red_im     (red_im[71:54]),
    .red_index  (red_index[47:36]),
    .red_valid  (red_valid[3]),
    .strm_en    (strm_en[3]),
    .strm_we    (strm_we[3]),
    .strm_sel   (strm_sel[7:6]),
    .strm_addr  (strm_addr[31:24]),
    .strm_wdata (strm_wdata[255:192]),
    .strm_rdata (strm_rdata[255:192])
  );

endmodule
