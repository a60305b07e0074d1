module vpu_control (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  output logic         core_rst,
  output logic         both_rst,
  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  input  logic [31:0]  ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic         ring_out_sof,
  output logic [31:0]  ring_out_data,
  input  logic         ring_out_ready,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,
  output logic         slice_bist_start,
  input  logic [3:0]   slice_bist_done,
  input  logic [15:0]  slice_bist_fail,
  output logic         seq_start,
  output logic [9:0]   seq_start_pc,
  output logic         seq_halt,
  output logic         seq_err_clear,
  output logic         seq_err_set,
  output logic [3:0]   seq_err_set_code,
  input  logic         seq_running,
  input  logic         seq_idle,
  input  logic [3:0]   seq_err_code,
  input  logic [9:0]   seq_err_pc,
  input  logic [15:0]  cycles,
  input  logic [39:0]  acc_re,
  input  logic [39:0]  acc_im,
  input  logic [11:0]  acc_index,
  input  logic         stream_idle,
  input  logic         overflow,
  output logic         overflow_clear,
  input  logic         block_open,
  input  logic [9:0]   fill_len,
  output logic         bist_active,
  output logic         bist_pending,
  output logic         pm_ext_en,
  output logic         pm_ext_ce,
  output logic         pm_ext_we,
  output logic [7:0]   pm_ext_addr,
  output logic [127:0] pm_ext_wdata,
  input  logic [127:0] pm_rdata,
  output logic         tb_ext_en,
  output logic         tb_ext_ce,
  output logic         tb_ext_we,
  output logic [7:0]   tb_ext_addr,
  output logic [255:0] tb_ext_wdata,
  input  logic [255:0] tb_rdata
);

  logic         ring_rst;
  logic         core_down;

  logic         reg_write;
  logic [4:0]   reg_address;
  logic [31:0]  reg_write_data;
  logic [31:0]  reg_read_data;
  logic         advance_program;
  logic         advance_table;
  logic [9:0]   start_pc;
  logic [7:0]   program_row;
  logic [1:0]   program_word;
  logic [7:0]   table_row;
  logic [2:0]   table_word;
  logic [127:0] program_stage;
  logic [255:0] table_stage;

  logic         ring_request;
  logic [4:0]   ring_address;
  logic         ring_write;
  logic [31:0]  ring_write_data;
  logic         ring_table;
  logic [7:0]   ring_row;
  logic [2:0]   ring_word;
  logic         ring_acked;

  logic         cmd_valid;
  logic [4:0]   cmd_address;
  logic         cmd_write;
  logic [3:0]   cmd_write_data;
  logic [7:0]   cmd_row;
  logic [2:0]   cmd_word;
  logic [255:0] cmd_row_data;
  logic         cmd_done;
  logic [1:0]   cmd_status;
  logic [31:0]  cmd_read_data;

  logic         bist_start;
  logic [17:0]  bist_fail_map;
  logic         load_program_en;
  logic         load_program_ce;
  logic         load_program_we;
  logic         load_table_en;
  logic         load_table_ce;
  logic         load_table_we;
  logic         bist_program_ce;
  logic         bist_program_we;
  logic [7:0]   bist_program_addr;
  logic [127:0] bist_program_wdata;
  logic         bist_table_ce;
  logic         bist_table_we;
  logic [7:0]   bist_table_addr;
  logic [255:0] bist_table_wdata;

  vpu_reset_ctrl u_reset_ctrl (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .rst_n     (rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode (test_mode),
    .core_rst  (core_rst),
    .both_rst  (both_rst),
    .ring_rst  (ring_rst),
    .core_down (core_down)
  );

  // ring domain
  vpu_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst            (ring_rst),
    .core_down      (core_down),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .program_row    (program_row),
    .program_word   (program_word),
    .table_row      (table_row),
    .table_word     (table_word),
    .advance_program(advance_program),
    .advance_table  (advance_table),
    .cmd_request    (ring_request),
    .cmd_address    (ring_address),
    .cmd_write      (ring_write),
    .cmd_write_data (ring_write_data),
    .cmd_table      (ring_table),
    .cmd_row        (ring_row),
    .cmd_word       (ring_word),
    .cmd_acked      (ring_acked),
    .cmd_status     (cmd_status),
    .cmd_read_data  (cmd_read_data)
  );

  vpu_ring_regs u_ring_regs (
    .ring_clk       (ring_clk),
    .rst            (ring_rst),
    .scan_en        (scan_en),
    .write          (reg_write),
    .address        (reg_address),
    .write_data     (reg_write_data),
    .read_data      (reg_read_data),
    .advance_program(advance_program),
    .advance_table  (advance_table),
    .start_pc       (start_pc),
    .program_row    (program_row),
    .program_word   (program_word),
    .table_row      (table_row),
    .table_word     (table_word),
    .program_stage  (program_stage),
    .table_stage    (table_stage)
  );

  // command crossing
  vpu_cmd_cdc u_cmd_cdc (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_request      (ring_request),
    .ring_address      (ring_address),
    .ring_write        (ring_write),
    .ring_write_data   (ring_write_data[3:0]),
    .ring_table        (ring_table),
    .ring_row          (ring_row),
    .ring_word         (ring_word),
    .ring_start_pc     (start_pc),
    .ring_program_stage(program_stage),
    .ring_table_stage  (table_stage),
    .ring_acked        (ring_acked),
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .core_valid        (cmd_valid),
    .core_address      (cmd_address),
    .core_write        (cmd_write),
    .core_write_data   (cmd_write_data),
    .core_row          (cmd_row),
    .core_word         (cmd_word),
    .core_start_pc     (seq_start_pc),
    .core_row_data     (cmd_row_data),
    .core_done         (cmd_done)
  );

  // core domain
  vpu_core_regs u_core_regs (
    .clk             (clk),
    .rst             (core_rst),
    .cmd_valid       (cmd_valid),
    .cmd_address     (cmd_address),
    .cmd_write       (cmd_write),
    .cmd_write_data  (cmd_write_data),
    .cmd_word        (cmd_word),
    .cmd_done        (cmd_done),
    .cmd_status      (cmd_status),
    .cmd_read_data   (cmd_read_data),
    .mbist_start     (mbist_start),
    .bist_start      (bist_start),
    .bist_pending    (bist_pending),
    .bist_active     (bist_active),
    .bist_done       (mbist_done),
    .bist_fail       (mbist_fail),
    .bist_fail_map   (bist_fail_map),
    .seq_start       (seq_start),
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
    .program_en      (load_program_en),
    .program_ce      (load_program_ce),
    .program_we      (load_program_we),
    .table_en        (load_table_en),
    .table_ce        (load_table_ce),
    .table_we        (load_table_we),
    .pm_rdata        (pm_rdata),
    .tb_rdata        (tb_rdata)
  );

  vpu_bist_ctrl u_bist_ctrl (
    .clk             (clk),
    .rst             (core_rst),
    .start           (bist_start),
    .slice_bist_start(slice_bist_start),
    .slice_bist_done (slice_bist_done),
    .slice_bist_fail (slice_bist_fail),
    .bist_active     (bist_active),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .fail_map        (bist_fail_map),
    .program_ce      (bist_program_ce),
    .program_we      (bist_program_we),
    .program_addr    (bist_program_addr),
    .program_wdata   (bist_program_wdata),
    .pm_rdata        (pm_rdata),
    .table_ce        (bist_table_ce),
    .table_we        (bist_table_we),
    .table_addr      (bist_table_addr),
    .table_wdata     (bist_table_wdata),
    .tb_rdata        (tb_rdata)
  );

  // bist select, one copy per macro
  // the copies lag bist_active by a cycle, which no access meets, because the
  // engines start two cycles after it rises and stop before it falls
  // keep stops synthesis from merging the equal copies back into one register
  // that would again drive the pins of both macros
  logic program_bist_select;
  logic table_bist_select;

  (* keep *)
  always_ff @(posedge clk) begin
    if (core_rst)
      program_bist_select <= 1'b0;
    else
      program_bist_select <= bist_active;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (core_rst)
      table_bist_select <= 1'b0;
    else
      table_bist_select <= bist_active;
  end

  // macro pins: BIST engines while BIST runs, else row loads
  assign pm_ext_en    = program_bist_select || load_program_en;
  assign pm_ext_ce    = program_bist_select ? bist_program_ce : load_program_ce;
  assign pm_ext_we    = program_bist_select ? bist_program_we : load_program_we;
  assign pm_ext_addr  = program_bist_select ? bist_program_addr : cmd_row;
  assign pm_ext_wdata = program_bist_select ? bist_program_wdata : cmd_row_data[127:0];

  assign tb_ext_en    = table_bist_select || load_table_en;
  assign tb_ext_ce    = table_bist_select ? bist_table_ce : load_table_ce;
  assign tb_ext_we    = table_bist_select ? bist_table_we : load_table_we;
  assign tb_ext_addr  = table_bist_select ? bist_table_addr : cmd_row;
  assign tb_ext_wdata = table_bist_select ? bist_table_wdata : cmd_row_data;

  // pragma translate_off
  // while a select lags bist_active, neither side may use its macro; armed by the first reset,
  // since gate-level runs start from random register states
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst)
      reset_seen <= 1'b1;
    if (reset_seen && !core_rst && program_bist_select != bist_active && (bist_program_ce || load_program_en || seq_start || !seq_idle))
      $error("program memory accessed while its bist select lags bist_active");
    if (reset_seen && !core_rst && table_bist_select != bist_active && (bist_table_ce || load_table_en || seq_start || !seq_idle))
      $error("lookup table accessed while its bist select lags bist_active");
  end
  // pragma translate_on

endmodule
