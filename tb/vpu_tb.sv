module vpu_tb;

  import vpu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int unsigned MAX_BEATS = 8192;

  // bench programs of their own
  localparam int unsigned ECHO_BEATS = 32;
  localparam int unsigned ECHO_ROW = 16;
  localparam int unsigned ECHO_PC = 4 * ECHO_ROW;
  localparam int unsigned FILL_ROW = 20;
  localparam int unsigned FILL_PC = 4 * FILL_ROW;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic         ring_in_sof;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic         ring_out_sof;
  logic [31:0]  ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [13:0]  scan_in = '0;
  logic [13:0]  scan_out;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;
  logic         reset_near;
  logic         ring_reset_near;

  // inputs reach the design 20 ps after the bench changes them, so that a clock
  // that passes through buffers in a netlist never samples a value set at its own edge
  wire rst_n_pin;
  wire [127:0] s_axis_tdata_pin;
  wire s_axis_tvalid_pin;
  wire s_axis_tlast_pin;
  wire m_axis_tready_pin;
  wire ring_rst_n_pin;
  wire ring_in_valid_pin;
  wire ring_in_sof_pin;
  wire [31:0] ring_in_data_pin;
  wire ring_out_ready_pin;
  wire test_mode_pin;
  wire scan_en_pin;
  wire [13:0] scan_in_pin;
  wire mbist_start_pin;

  assign #0.02 rst_n_pin = rst_n;
  assign #0.02 s_axis_tdata_pin = s_axis_tdata;
  assign #0.02 s_axis_tvalid_pin = s_axis_tvalid;
  assign #0.02 s_axis_tlast_pin = s_axis_tlast;
  assign #0.02 m_axis_tready_pin = m_axis_tready;
  assign #0.02 ring_rst_n_pin = ring_rst_n;
  assign #0.02 ring_in_valid_pin = ring_in_valid;
  assign #0.02 ring_in_sof_pin = ring_in_sof;
  assign #0.02 ring_in_data_pin = ring_in_data;
  assign #0.02 ring_out_ready_pin = ring_out_ready;
  assign #0.02 test_mode_pin = test_mode;
  assign #0.02 scan_en_pin = scan_en;
  assign #0.02 scan_in_pin = scan_in;
  assign #0.02 mbist_start_pin = mbist_start;

  vpu dut (
    .clk            (clk),
    .rst_n          (rst_n_pin),
    .s_axis_tdata   (s_axis_tdata_pin),
    .s_axis_tvalid  (s_axis_tvalid_pin),
    .s_axis_tlast   (s_axis_tlast_pin),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready_pin),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_pin),
    .ring_in_valid  (ring_in_valid_pin),
    .ring_in_ready  (ring_in_ready),
    .ring_in_sof    (ring_in_sof_pin),
    .ring_in_data   (ring_in_data_pin),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready_pin),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode_pin),
    .scan_en        (scan_en_pin),
    .scan_in        (scan_in_pin),
    .scan_out       (scan_out),
    .mbist_start    (mbist_start_pin),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  vpu_ring_host u_ring (
    .ring_clk   (ring_clk),
    .reset_near (ring_reset_near),
    .in_valid   (ring_in_valid),
    .in_sof     (ring_in_sof),
    .in_data    (ring_in_data),
    .in_ready   (ring_in_ready),
    .out_valid  (ring_out_valid),
    .out_sof    (ring_out_sof),
    .out_data   (ring_out_data),
    .out_ready  (ring_out_ready)
  );

  vpu_stream_source u_source (
    .clk    (clk),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tlast  (s_axis_tlast),
    .tready (s_axis_tready)
  );

  vpu_stream_sink u_sink (
    .clk        (clk),
    .reset_near (reset_near),
    .tdata      (m_axis_tdata),
    .tvalid     (m_axis_tvalid),
    .tlast      (m_axis_tlast),
    .tready     (m_axis_tready)
  );

  // clocks
  real clk_low_ns = 0.454;
  real clk_high_ns = 0.455;
  real ring_half_ns = 5.0;
  bit  clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(0.3);
    forever begin
      ring_clk = 1'b1;
      #(ring_half_ns);
      ring_clk = 1'b0;
      #(ring_half_ns);
    end
  end

  // errors and verdict
  int unsigned     errors = 0;
  string           current_case = "power-up";
  longint unsigned clk_count = 0;
  longint unsigned case_origin = 0;
  logic [31:0]     random_state = 32'h2545_f491;

  function automatic longint unsigned case_cycle();
    return clk_count - case_origin;
  endfunction

  function automatic int unsigned all_errors();
    return errors + u_sink.errors() + u_ring.errors;
  endfunction

  task automatic name_case(string name);
    current_case = name;
    u_ring.label = name;
  endtask

  task automatic error(string text);
    errors++;
    if (errors <= 200)
      $display("ERROR %s: %s (cycle %0d of the case, %0.3f ns)", current_case, text, case_cycle(), $realtime);
  endtask

  always @(posedge ring_clk)
    if (u_ring.lost)
      finish_run();

  task automatic finish_run();
    if (all_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", all_errors());
    $finish;
  endtask

  function automatic logic [31:0] random_word();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // reset windows: the ports may still move for four edges after a reset is asserted, since it
  // passes a two-flop synchronizer and the hold register, and must stay quiet for two edges after it ends; only the runs
  // about resets, the ring and BIST watch them, so that the other runs judge function alone
  bit          watch_ports = 1'b0;
  int unsigned core_low_edges = 0;
  int unsigned core_high_edges = 0;
  int unsigned ring_low_edges = 0;
  int unsigned ring_high_edges = 0;
  bit          bist_window = 1'b0;

  assign reset_near = !rst_n || core_high_edges <= 3;
  assign ring_reset_near = !ring_rst_n || ring_high_edges <= 3;

  always @(posedge clk) begin
    clk_count++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
    end
    if (watch_ports && !rst_n && core_low_edges >= 5) begin
      if (s_axis_tready)
        error($sformatf("s_axis_tready is high at clk edge %0d with rst_n low", core_low_edges));
      if (m_axis_tvalid)
        error($sformatf("m_axis_tvalid is high at clk edge %0d with rst_n low", core_low_edges));
    end
    if (watch_ports && rst_n && core_low_edges >= 4 && core_high_edges <= 2) begin
      if (s_axis_tready)
        error($sformatf("s_axis_tready is high at clk edge %0d after rst_n rose", core_high_edges));
      if (m_axis_tvalid)
        error($sformatf("m_axis_tvalid is high at clk edge %0d after rst_n rose", core_high_edges));
    end
    if (rst_n && core_high_edges > 2)
      core_low_edges = 0;
    if (bist_window && s_axis_tready)
      error("s_axis_tready is high during BIST");
    if (bist_window && m_axis_tvalid)
      error("m_axis_tvalid is high during BIST");
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
    end
    if (watch_ports && !ring_rst_n && ring_low_edges >= 5 && ring_in_ready)
      error($sformatf("ring_in_ready is high at ring_clk edge %0d with ring_rst_n low", ring_low_edges));
    if (watch_ports && !ring_rst_n && ring_low_edges >= 5 && ring_out_valid)
      error($sformatf("ring_out_valid is high at ring_clk edge %0d with ring_rst_n low", ring_low_edges));
    if (watch_ports && ring_rst_n && ring_low_edges >= 4 && ring_high_edges <= 2 && ring_in_ready)
      error($sformatf("ring_in_ready is high at ring_clk edge %0d after ring_rst_n rose", ring_high_edges));
    if (watch_ports && ring_rst_n && ring_low_edges >= 4 && ring_high_edges <= 2 && ring_out_valid)
      error($sformatf("ring_out_valid is high at ring_clk edge %0d after ring_rst_n rose", ring_high_edges));
    if (ring_rst_n && ring_high_edges > 2)
      ring_low_edges = 0;
  end

  // ring access
  task automatic ring_frame(header_t header, logic [31:0] data, int status);
    u_ring.post(header, data, status, 1'b0, 32'h0);
  endtask

  task automatic ring_post(bit write, logic [15:0] address, logic [31:0] data, int status);
    u_ring.post('{hop: 8'd1, write: write, status: 3'd0, reserved: 4'd0, address: address}, data, status, 1'b0, 32'h0);
  endtask

  task automatic ring_post_expect(logic [15:0] address, logic [31:0] value);
    u_ring.post('{hop: 8'd1, write: 1'b0, status: 3'd0, reserved: 4'd0, address: address}, 32'h0, ANSWER_DONE, 1'b1,
                value);
  endtask

  task automatic ring_settle();
    while (u_ring.pending() != 0)
      @(posedge ring_clk);
  endtask

  // single accesses run in one process, so that their code is built once
  event        access_go;
  bit          access_busy = 1'b0;
  bit          access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [31:0] access_data = '0;
  int          access_status = 0;
  logic [31:0] access_mask = '0;
  logic [31:0] access_expected = '0;
  string       access_what;

  initial
    forever begin
      @(access_go);
      ring_settle();
      ring_post(access_write, access_address, access_data, access_status);
      ring_settle();
      if ((u_ring.last_value & access_mask) != access_expected)
        error($sformatf("%s: %s reads %h, expected %h in the bits %h", access_what, register_name(access_address),
                        u_ring.last_value, access_expected, access_mask));
      access_busy = 1'b0;
    end

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] data, int status, logic [31:0] mask,
                             logic [31:0] expected, string what);
    access_write = write;
    access_address = address;
    access_data = data;
    access_status = status;
    access_mask = mask;
    access_expected = expected;
    access_what = what;
    access_busy = 1'b1;
    -> access_go;
    wait (!access_busy);
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data, int status);
    ring_access(1'b1, address, data, status, 32'h0, 32'h0, "");
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] value, input int status);
    ring_access(1'b0, address, 32'h0, status, 32'h0, 32'h0, "");
    value = u_ring.last_value;
  endtask

  task automatic ring_expect(logic [15:0] address, logic [31:0] expected, string what);
    ring_access(1'b0, address, 32'h0, ANSWER_DONE, 32'hffff_ffff, expected, what);
  endtask

  task automatic status_expect(logic [31:0] expected, string what);
    ring_access(1'b0, REG_STATUS, 32'h0, ANSWER_DONE, 32'hffff_ffff, expected, what);
  endtask

  task automatic status_expect_masked(logic [31:0] mask, logic [31:0] expected, string what);
    ring_access(1'b0, REG_STATUS, 32'h0, ANSWER_DONE, mask, expected, what);
  endtask

  // resets
  task automatic wait_core_ready();
    ring_settle();
    for (int i = 0; i < 400; i++) begin
      ring_post(1'b0, REG_STATUS, 32'h0, ANSWER_ANY);
      ring_settle();
      if (u_ring.last_status == 3'd0)
        return;
      if (u_ring.last_status != 3'd1)
        error($sformatf("STATUS read answered with status %0d while the core leaves reset", u_ring.last_status));
      repeat (4)
        @(posedge ring_clk);
    end
    error("the core did not leave reset");
    finish_run();
  endtask

  task automatic core_reset(int unsigned cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles)
      @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic both_resets();
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (6)
      @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (4)
      @(posedge clk);
    rst_n <= 1'b1;
    u_source.block_open = 1'b0;
    wait_core_ready();
  endtask

  // fresh core state for the next case
  task automatic case_reset();
    core_reset(8);
    wait_core_ready();
    status_expect(STATUS_HALTED | (u_source.block_open ? STATUS_BLOCK_OPEN : 32'h0), "after a core reset");
  endtask

  // case files
  string        case_folder = "tests/cases";
  logic [31:0]  case_info [0:7];
  logic [127:0] case_program [0:255];
  logic [263:0] case_table [0:255];
  logic [128:0] case_input [0:MAX_BEATS-1];
  logic [128:0] case_output [0:MAX_BEATS-1];
  logic [47:0]  case_registers [0:255];
  int unsigned  program_rows = 0;
  int unsigned  table_rows = 0;
  int unsigned  input_beats = 0;
  int unsigned  output_beats = 0;
  int unsigned  register_checks = 0;

  task automatic read_case(string name);
    string folder;
    folder = {case_folder, "/", name};
    name_case(name);
    case_origin = clk_count;
    foreach (case_info[i])
      case_info[i] = '1;
    $readmemh({folder, "/info.hex"}, case_info);
    if (case_info[7] == '1) begin
      error($sformatf("no case files in %s", folder));
      finish_run();
    end
    program_rows = case_info[0];
    table_rows = case_info[1];
    input_beats = case_info[2];
    output_beats = case_info[3];
    register_checks = case_info[4];
    if (program_rows > 256 || table_rows > 256 || input_beats > MAX_BEATS || output_beats > MAX_BEATS
        || register_checks > 256) begin
      error($sformatf("case sizes out of range: %h %h %h %h %h",
                      program_rows, table_rows, input_beats, output_beats, register_checks));
      finish_run();
    end
    if (program_rows != 0)
      $readmemh({folder, "/prog.hex"}, case_program);
    if (table_rows != 0)
      $readmemh({folder, "/table.hex"}, case_table);
    if (input_beats != 0)
      $readmemh({folder, "/in.hex"}, case_input);
    if (output_beats != 0)
      $readmemh({folder, "/out.hex"}, case_output);
    if (register_checks != 0)
      $readmemh({folder, "/regs.hex"}, case_registers);
    $display("CASE %s: %0d program rows, %0d table rows, %0d beats in, %0d beats out",
             name, program_rows, table_rows, input_beats, output_beats);
  endtask

  // loading
  task automatic load_words(int unsigned row, logic [31:0] words [$]);
    ring_post(1'b1, REG_PROG_ADDR, row, ANSWER_DONE);
    for (int i = 0; i < (words.size() + 3) / 4 * 4; i++)
      ring_post(1'b1, REG_PROG_DATA, i < words.size() ? words[i] : 32'h0, ANSWER_DONE);
    ring_settle();
  endtask

  task automatic load_case_program();
    ring_post(1'b1, REG_PROG_ADDR, 32'h0, ANSWER_DONE);
    for (int r = 0; r < program_rows; r++)
      for (int k = 0; k < 4; k++)
        ring_post(1'b1, REG_PROG_DATA, case_program[r][32*k +: 32], ANSWER_DONE);
    ring_settle();
  endtask

  task automatic load_case_table();
    int unsigned next_row;
    next_row = 256;
    for (int i = 0; i < table_rows; i++) begin
      if (case_table[i][263:256] != next_row)
        ring_post(1'b1, REG_TABLE_ADDR, case_table[i][263:256], ANSWER_DONE);
      for (int k = 0; k < 8; k++)
        ring_post(1'b1, REG_TABLE_DATA, case_table[i][32*k +: 32], ANSWER_DONE);
      next_row = (case_table[i][263:256] + 1) % 256;
    end
    ring_settle();
  endtask

  task automatic load_case();
    load_case_program();
    load_case_table();
    ring_write(REG_START_PC, case_info[5], ANSWER_DONE);
  endtask

  // running a case
  task automatic wait_outputs(int unsigned beats, longint unsigned limit);
    while (u_sink.received < beats && case_cycle() < limit)
      @(posedge clk);
    if (u_sink.received < beats)
      error($sformatf("%0d of %0d output beats after %0d cycles, %0d of %0d input beats taken",
                      u_sink.received, beats, case_cycle(), u_source.accepted, input_beats));
  endtask

  task automatic wait_halted(longint unsigned limit, output logic [31:0] status);
    forever begin
      ring_read(REG_STATUS, status, ANSWER_DONE);
      if (status[1] && !status[0])
        return;
      if (case_cycle() >= limit) begin
        error($sformatf("not halted after %0d cycles: STATUS %h, %0d of %0d input beats taken",
                        case_cycle(), status, u_source.accepted, input_beats));
        return;
      end
      repeat (64)
        @(posedge clk);
    end
  endtask

  function automatic string figure_name(string name);
    if (name == "workload")
      return "cmul_cycles";
    if (name.len() > 4 && name.substr(0, 3) == "fig_")
      return {name.substr(4, name.len() - 1), "_cycles"};
    return {name, "_cycles"};
  endfunction

  bit figures_wanted = 1'b0;

  // one process runs every case, so that its code is built once
  event  case_go;
  bit    case_busy = 1'b0;
  string case_name;
  bit    case_prepared = 1'b0;
  bit    case_inputs_queued = 1'b0;

  initial
    forever begin
      @(case_go);
      if (!case_prepared) begin
        read_case(case_name);
        case_reset();
      end
      load_case();
      play();
      case_busy = 1'b0;
    end

  task automatic run_case(string name);
    case_name = name;
    case_prepared = 1'b0;
    case_inputs_queued = 1'b0;
    case_busy = 1'b1;
    -> case_go;
    wait (!case_busy);
  endtask

  // the caller has read the case and reset the core, and may have queued its input already
  task automatic finish_case(bit inputs_queued);
    case_prepared = 1'b1;
    case_inputs_queued = inputs_queued;
    case_busy = 1'b1;
    -> case_go;
    wait (!case_busy);
  endtask

  task automatic play();
    logic [31:0]     status;
    logic [31:0]     value;
    longint unsigned limit;
    int unsigned     errors_before;
    errors_before = all_errors();
    u_sink.clear(current_case);
    if (!case_inputs_queued)
      u_source.clear_counts();
    for (int i = 0; i < output_beats; i++)
      u_sink.expected.push_back(case_output[i]);
    ring_write(REG_CTRL, CTRL_START, ANSWER_DONE);
    case_origin = clk_count;
    if (!case_inputs_queued)
      for (int i = 0; i < input_beats; i++)
        u_source.push(case_input[i]);
    limit = case_info[6];
    wait_outputs(output_beats, limit);
    wait_halted(limit, status);
    repeat (40)
      @(posedge clk);
    if (u_sink.received != output_beats)
      error($sformatf("%0d output beats, expected %0d", u_sink.received, output_beats));
    if (u_source.beats.size() != 0)
      error($sformatf("%0d input beats were never taken", u_source.beats.size()));
    for (int i = 0; i < register_checks; i++) begin
      ring_read(case_registers[i][47:32], value, ANSWER_DONE);
      if (value != case_registers[i][31:0])
        error($sformatf("%s reads %h, expected %h", register_name(case_registers[i][47:32]), value,
                        case_registers[i][31:0]));
    end
    ring_read(REG_STATUS, status, ANSWER_DONE);
    if (status[11] != case_info[7][1])
      error($sformatf("overflow bit is %0d, expected %0d", status[11], case_info[7][1]));
    if (case_info[7][3] && figures_wanted) begin
      ring_read(REG_CYCLES, value, ANSWER_DONE);
      $display("FIGURE %s %0d", figure_name(current_case), value[15:0]);
    end
    u_source.flush();
    if (all_errors() == errors_before)
      $display("PASS %s in %0d cycles", current_case, case_cycle());
    else
      $display("MISS %s: %0d errors", current_case, all_errors() - errors_before);
  endtask

  // echo: an endless program that sends each block back when the next one has arrived
  logic [128:0] echo_last [$];

  task automatic load_echo();
    logic [31:0] words [$];
    words.push_back(setl(8 * ECHO_BEATS, 0, 0));
    words.push_back(rot(2, 1'b0, 0));
    words.push_back(vop(OP_COPY, 0, 1, 2, INT16, INT16, INT16));
    words.push_back(rot(2, 1'b0, ECHO_BEATS));
    words.push_back(jump(ECHO_PC + 2));
    load_words(ECHO_ROW, words);
    ring_write(REG_START_PC, ECHO_PC, ANSWER_DONE);
    echo_last.delete();
  endtask

  task automatic echo_feed(int unsigned blocks);
    logic [128:0] beat;
    repeat (blocks) begin
      foreach (echo_last[i])
        u_sink.expected.push_back(echo_last[i]);
      echo_last.delete();
      for (int n = 0; n < ECHO_BEATS; n++) begin
        beat = {n == ECHO_BEATS - 1, random_beat()};
        echo_last.push_back(beat);
        u_source.push(beat);
      end
    end
  endtask

  task automatic echo_drain(int unsigned limit);
    longint unsigned start;
    start = clk_count;
    while (u_sink.expected.size() != 0 && clk_count - start < limit)
      @(posedge clk);
    if (u_sink.expected.size() != 0)
      error($sformatf("%0d echo beats still missing after %0d cycles", u_sink.expected.size(), limit));
  endtask

  // fill length: a program that waits for one complete fill, rotates it in and halts
  task automatic load_fill_program();
    logic [31:0] words [$];
    words.push_back(rot(2, 1'b0, 0));
    words.push_back(HALT);
    load_words(FILL_ROW, words);
    ring_write(REG_START_PC, FILL_PC, ANSWER_DONE);
  endtask

  task automatic expect_fill_length(int unsigned beats, string what);
    logic [31:0] status;
    ring_write(REG_CTRL, CTRL_START, ANSWER_DONE);
    case_origin = clk_count;
    wait_halted(4000, status);
    ring_expect(REG_FILL_LEN, beats, what);
  endtask

  task automatic begin_check(string name);
    name_case(name);
    case_origin = clk_count;
    u_sink.clear(name);
    $display("CHECK %s", name);
  endtask

  task automatic end_check(int unsigned errors_before);
    if (all_errors() == errors_before)
      $display("PASS %s", current_case);
    else
      $display("MISS %s: %0d errors", current_case, all_errors() - errors_before);
  endtask

  task automatic wait_taken(int unsigned limit);
    longint unsigned start;
    start = clk_count;
    while (u_source.beats.size() != 0 && clk_count - start < limit)
      @(posedge clk);
    if (u_source.beats.size() != 0)
      error($sformatf("%0d input beats not taken after %0d cycles", u_source.beats.size(), limit));
  endtask

  task automatic wait_frames_sent(int unsigned count);
    int unsigned waited;
    waited = 0;
    while (u_ring.sent < count && waited < 4000) begin
      @(posedge ring_clk);
      waited++;
    end
    if (u_ring.sent < count)
      error("the ring node took no frame");
  endtask

  task automatic clear_errors_in_status();
    ring_write(REG_CTRL, CTRL_CLEAR, ANSWER_DONE);
  endtask

  // workload and figures
  task automatic run_workload();
    figures_wanted = 1'b1;
    u_source.valid_percent = 100;
    u_sink.ready_percent = 100;
    run_case("workload");
    if (u_source.block_start_ns.size() < 3 || u_sink.block_end_ns.size() < 5) begin
      error($sformatf("the window needs three input blocks and five output blocks, got %0d and %0d",
                      u_source.block_start_ns.size(), u_sink.block_end_ns.size()));
    end else begin
      $display("FIGURE peak_start_ns %0.3f", u_source.block_start_ns[2]);
      $display("FIGURE peak_end_ns %0.3f", u_sink.block_end_ns[4]);
    end
  endtask

  task automatic run_figures();
    figures_wanted = 1'b1;
    run_case("fig_cmul");
    run_case("fig_add8");
    run_case("fig_lookup");
    run_case("fig_sum");
    run_case("fig_max");
  endtask

  // SHIFT of cint16 samples into every Z type, held against the downscale and saturation rules
  task automatic shift_to_type(int unsigned z_type, int unsigned left, int unsigned right,
                               logic [15:0] parts [128]);
    logic [31:0]  words [$];
    logic [127:0] beat;
    logic [15:0]  re;
    logic [15:0]  im;
    int unsigned  width;
    int unsigned  per_beat;
    int unsigned  beats;
    logic [31:0]  status;
    width = z_type == INT8 || z_type == CINT8 ? 8 : 16;
    per_beat = z_type == INT8 ? 16 : z_type == CINT16 ? 4 : 8;
    beats = 64 / per_beat;
    case_reset();
    words.push_back(setl(64, right, left));
    words.push_back(rot(2, 1'b0, 0));
    words.push_back(vop(OP_SHIFT, 0, 1, 2, CINT16, CINT16, z_type));
    words.push_back(rot(2, 1'b1, beats));
    words.push_back(HALT);
    load_words(0, words);
    ring_write(REG_START_PC, 32'h0, ANSWER_DONE);
    for (int n = 0; n < beats; n++) begin
      beat = '0;
      for (int e = 0; e < per_beat; e++) begin
        re = downscale(longint'($signed(parts[2 * (n * per_beat + e)])) <<< left, right, width);
        im = downscale(longint'($signed(parts[2 * (n * per_beat + e) + 1])) <<< left, right, width);
        case (z_type)
          INT8:    beat[8*e +: 8] = re[7:0];
          INT16:   beat[16*e +: 16] = re;
          CINT8:   beat[16*e +: 16] = {im[7:0], re[7:0]};
          default: beat[32*e +: 32] = {im, re};
        endcase
      end
      u_sink.expected.push_back({n == beats - 1, beat});
    end
    ring_write(REG_CTRL, CTRL_START, ANSWER_DONE);
    for (int n = 0; n < 16; n++) begin
      for (int e = 0; e < 4; e++)
        beat[32*e +: 32] = {parts[8*n + 2*e + 1], parts[8*n + 2*e]};
      u_source.push({n == 15, beat});
    end
    case_origin = clk_count;
    wait_outputs(beats, 4000);
    wait_halted(4000, status);
    if (u_sink.expected.size() != 0)
      error($sformatf("SHIFT l=%0d r=%0d to type %0d: %0d beats missing", left, right, z_type, u_sink.expected.size()));
    u_sink.expected.delete();
  endtask

  task automatic shift_saturation();
    logic [15:0] parts [128];
    logic [15:0] special [16];
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("SHIFT rounding and saturation into every type");
    special = '{16'h8000, 16'h7fff, 16'hffff, 16'h0000, 16'h0001, 16'h00ff, 16'h0100, 16'hff00,
                16'h007f, 16'hff80, 16'h0080, 16'hff7f, 16'h4000, 16'hc000, 16'h0011, 16'hffef};
    foreach (parts[i])
      parts[i] = i < 16 ? special[i] : i < 32 ? special[31 - i] : 16'(random_word());
    for (int z_type = 0; z_type < 4; z_type++) begin
      shift_to_type(z_type, 0, 0, parts);
      shift_to_type(z_type, 16, 0, parts);
      shift_to_type(z_type, 3, 5, parts);
      shift_to_type(z_type, 16, 18, parts);
    end
    end_check(errors_before);
  endtask

  task automatic run_ops();
    run_case("op_add");
    run_case("op_mul");
    run_case("op_sqmag");
    run_case("op_sqr");
    run_case("op_copy");
    run_case("op_shift");
    run_case("op_lookup");
    run_case("op_sum");
    run_case("op_max");
    run_case("pre_post");
    shift_saturation();
  endtask

  task automatic run_addressing();
    run_case("addr_stride");
    run_case("addr_skip");
    run_case("addr_repeat");
    run_case("addr_wrap");
    run_case("addr_mixed");
  endtask

  // every case with traffic, under random gaps on both stream ports
  task automatic run_stalls();
    string names [$];
    names = '{"op_add", "op_mul", "op_sqmag", "op_sqr", "op_copy", "op_shift", "op_lookup", "op_sum", "op_max",
              "pre_post", "addr_stride", "addr_skip", "addr_repeat", "addr_wrap", "addr_mixed", "prog_loop",
              "prog_division", "prog_flush", "prog_sum_then_mul", "prog_rot_after_short", "prog_read_after_long",
              "prog_reduce_partial", "fig_cmul", "fig_lookup", "workload"};
    u_source.valid_percent = 70;
    u_sink.ready_percent = 40;
    foreach (names[i])
      run_case(names[i]);
  endtask

  // programs
  task automatic halt_command();
    logic [31:0] words [$];
    logic [31:0] status;
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("halt command in a long program");
    case_reset();
    words.push_back(setl(4096, 0, 0));
    words.push_back(loop(0, 4095));
    words.push_back(vop(OP_COPY, 0, 1, 2, INT8, INT8, INT8));
    words.push_back(djnz(0, 2));
    words.push_back(HALT);
    load_words(0, words);
    ring_write(REG_START_PC, 32'h0, ANSWER_DONE);
    ring_write(REG_CTRL, CTRL_START, ANSWER_DONE);
    repeat (300)
      @(posedge clk);
    status_expect_masked(STATUS_RUNNING | STATUS_HALTED, STATUS_RUNNING, "long program running");
    ring_write(REG_CTRL, CTRL_HALT, ANSWER_DONE);
    case_origin = clk_count;
    wait_halted(3000, status);
    status_expect(STATUS_HALTED, "after the halt command");
    ring_write(REG_CTRL, CTRL_HALT, ANSWER_DONE);
    status_expect(STATUS_HALTED, "after a halt command while halted");
    end_check(errors_before);
  endtask

  task automatic run_programs();
    run_case("prog_loop");
    run_case("prog_division");
    run_case("prog_flush");
    run_case("prog_sum_then_mul");
    run_case("prog_rot_after_short");
    run_case("prog_read_after_long");
    run_case("prog_reduce_partial");
    halt_command();
  endtask

  // rejected instructions
  task automatic error_case(string name);
    int unsigned errors_before;
    run_case(name);
    errors_before = all_errors();
    clear_errors_in_status();
    status_expect_masked(32'hffff, STATUS_HALTED, "after a clear command");
    if (all_errors() != errors_before)
      $display("MISS %s clear: %0d errors", name, all_errors() - errors_before);
  endtask

  task automatic run_errors();
    error_case("err_length_zero");
    error_case("err_length_fit");
    error_case("err_sets_twice");
    error_case("err_illegal");
    error_case("err_shift");
    error_case("err_rot3");
  endtask

  // streams
  task automatic interrupted_block();
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("core reset in an open input block");
    case_reset();
    for (int n = 0; n < 5; n++)
      u_source.push({1'b0, random_beat()});
    wait_taken(2000);
    repeat (4)
      @(posedge clk);
    status_expect(STATUS_HALTED | STATUS_BLOCK_OPEN, "five beats of a block taken");
    core_reset(8);
    wait_core_ready();
    status_expect(STATUS_HALTED | STATUS_BLOCK_OPEN, "after a core reset in the open block");
    for (int n = 0; n < 3; n++)
      u_source.push({n == 2, random_beat()});
    wait_taken(2000);
    repeat (4)
      @(posedge clk);
    status_expect(STATUS_HALTED, "after the rest of the interrupted block");
    end_check(errors_before);
    read_case("smoke");
    name_case("smoke after the interrupted block");
    finish_case(1'b0);
  endtask

  // the first beat is offered in the first cycle after rst_n rises
  task automatic block_after_reset();
    read_case("smoke");
    name_case("smoke offered right after a core reset");
    u_sink.clear(current_case);
    u_source.clear_counts();
    u_source.paused = 1'b1;
    for (int i = 0; i < input_beats; i++)
      u_source.push(case_input[i]);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (8)
      @(posedge clk);
    @(negedge clk);
    u_source.paused = 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    wait_core_ready();
    finish_case(1'b1);
  endtask

  // a block of exactly 512 beats, whose fill length takes all ten bits
  task automatic full_block_fill();
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("fill of a 512-beat block");
    case_reset();
    load_fill_program();
    for (int n = 0; n < 512; n++)
      u_source.push({n == 511, random_beat()});
    expect_fill_length(512, "after a 512-beat block");
    wait_taken(100);
    status_expect(STATUS_HALTED, "after a 512-beat block");
    end_check(errors_before);
  endtask

  // the next block starts after a pause while the complete fill waits for its rotation, so its first beat
  // stands alone in the skid buffer, and the flush rotation right behind the ordinary one must count it
  task automatic flush_behind_rotation();
    logic [31:0] words [$];
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("flush rotation behind a rotation, next block held at the port");
    case_reset();
    words.push_back(rot(2, 1'b0, 0));
    words.push_back(rot(2, 1'b1, 0));
    words.push_back(HALT);
    load_words(FILL_ROW, words);
    ring_write(REG_START_PC, FILL_PC, ANSWER_DONE);
    u_source.clear_counts();
    for (int n = 0; n < 4; n++)
      u_source.push({n == 3, random_beat()});
    wait_taken(200);
    repeat (20)
      @(posedge clk);
    for (int n = 0; n < 6; n++)
      u_source.push({n == 5, random_beat()});
    repeat (20)
      @(posedge clk);

    // with no beat of the next block taken, the flush would be right not to wait
    if (u_source.accepted < 5 || u_source.accepted > 6)
      error($sformatf("%0d beats of the next block taken behind a complete fill, expected 1 or 2",
                      u_source.accepted - 4));
    expect_fill_length(6, "after the flush rotation");
    wait_taken(100);
    status_expect(STATUS_HALTED, "after the flush rotation");
    end_check(errors_before);
  endtask

  task automatic run_streams();
    int unsigned errors_before;
    u_source.valid_percent = 60;
    u_sink.ready_percent = 55;
    run_case("strm_short300");
    run_case("strm_long600");
    errors_before = all_errors();
    clear_errors_in_status();
    status_expect_masked(STATUS_OVERFLOW, 32'h0, "overflow after a clear command");
    if (all_errors() != errors_before)
      $display("MISS strm_long600 clear: %0d errors", all_errors() - errors_before);
    run_case("smoke");
    run_case("op_mul");
    u_source.valid_percent = 100;
    u_sink.ready_percent = 100;
    interrupted_block();
    block_after_reset();
    full_block_fill();
    flush_behind_rotation();
  endtask

  // ring
  task automatic ring_registers();
    logic [31:0] value;
    logic [15:0] read_only [$];
    logic [15:0] unknown [$];
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("ring registers");
    ring_expect(REG_ID, ID_VALUE, "identifier");
    for (int i = 0; i < 4; i++) begin
      value = i == 0 ? 32'ha5a5_5a5a : i == 1 ? 32'h5a5a_a5a5 : i == 2 ? 32'hffff_ffff : random_word();
      ring_write(REG_SCRATCH, value, ANSWER_DONE);
      ring_expect(REG_SCRATCH, value, "scratch pattern");
    end
    ring_write(REG_START_PC, 32'h3ff, ANSWER_DONE);
    ring_expect(REG_START_PC, 32'h3ff, "all ones");
    ring_write(REG_START_PC, 32'hffff_fd55, ANSWER_DONE);
    ring_expect(REG_START_PC, 32'h155, "bits above 9 written");
    ring_write(REG_PROG_ADDR, 32'h1ab, ANSWER_DONE);
    ring_expect(REG_PROG_ADDR, 32'hab, "bits above 7 written");
    ring_write(REG_TABLE_ADDR, 32'h1cd, ANSWER_DONE);
    ring_expect(REG_TABLE_ADDR, 32'hcd, "bits above 7 written");

    // core registers at their reset values
    status_expect(STATUS_HALTED, "after power-up");
    ring_expect(REG_CYCLES, 32'h0, "after power-up");
    ring_expect(REG_ACC_RE_LO, 32'h0, "after power-up");
    ring_expect(REG_ACC_RE_HI, 32'h0, "after power-up");
    ring_expect(REG_ACC_IM_LO, 32'h0, "after power-up");
    ring_expect(REG_ACC_IM_HI, 32'h0, "after power-up");
    ring_expect(REG_ACC_INDEX, 32'h0, "after power-up");
    ring_expect(REG_FILL_LEN, 32'h0, "after power-up");
    ring_expect(REG_BIST_FAIL, 32'h0, "after power-up");

    // read-only and unknown addresses
    read_only = '{REG_ID, REG_STATUS, REG_CYCLES, REG_ACC_RE_LO, REG_ACC_RE_HI, REG_ACC_IM_LO, REG_ACC_IM_HI,
                  REG_ACC_INDEX, REG_FILL_LEN, REG_BIST_FAIL};
    foreach (read_only[i])
      ring_post(1'b1, read_only[i], random_word(), ANSWER_UNKNOWN);
    unknown = '{16'h0009, 16'h000f, 16'h0018, 16'h0100, 16'h8000, 16'hffff};
    foreach (unknown[i]) begin
      ring_post(1'b1, unknown[i], random_word(), ANSWER_UNKNOWN);
      ring_post(1'b0, unknown[i], 32'h0, ANSWER_UNKNOWN);
    end
    ring_settle();
    ring_expect(REG_SCRATCH, value, "after refused writes");
    status_expect(STATUS_HALTED, "after refused writes");
    end_check(errors_before);
  endtask

  task automatic pass_through();
    header_t     header;
    logic [31:0] value;
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("frames for other nodes and answered frames");
    value = random_word();
    for (int i = 0; i < 8; i++) begin
      header = header_t'(random_word());
      header.hop = i == 0 ? 8'd0 : i == 1 ? 8'd2 : i == 2 ? 8'd3 : i == 3 ? 8'd255 : i == 4 ? 8'd0 : 8'(2 + i * 17);
      ring_frame(header, random_word(), ANSWER_ANY);
      if (i == 2)
        ring_write(REG_SCRATCH, value, ANSWER_DONE);
      if (i == 5)
        ring_post_expect(REG_SCRATCH, value);
    end
    ring_settle();

    // reserved bits of a served frame come back as they were
    header = '{hop: 8'd1, write: 1'b0, status: 3'd0, reserved: 4'hb, address: REG_SCRATCH};
    ring_frame(header, 32'h0, ANSWER_DONE);
    ring_settle();
    end_check(errors_before);
  endtask

  task automatic back_to_back();
    header_t     header;
    logic [31:0] values [4];
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("back-to-back frames");
    foreach (values[i])
      values[i] = random_word();
    for (int i = 0; i < 4; i++) begin
      ring_post(1'b1, REG_SCRATCH, values[i], ANSWER_DONE);
      header = header_t'(random_word());
      header.hop = 8'd4;
      ring_frame(header, random_word(), ANSWER_ANY);
      ring_post_expect(REG_SCRATCH, values[i]);
      ring_post_expect(REG_STATUS, STATUS_HALTED);
      ring_post_expect(REG_ID, ID_VALUE);
    end
    ring_settle();
    end_check(errors_before);
  endtask

  task automatic program_row_loads();
    logic [31:0] rows [8][4];
    logic [31:0] fresh [4];
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("program rows over the ring");
    ring_post(1'b1, REG_PROG_ADDR, 32'h0, ANSWER_DONE);
    for (int r = 0; r < 8; r++)
      for (int k = 0; k < 4; k++) begin
        rows[r][k] = random_word();
        ring_post(1'b1, REG_PROG_DATA, rows[r][k], ANSWER_DONE);
      end
    ring_settle();
    ring_expect(REG_PROG_ADDR, 32'h8, "after eight rows written");
    ring_write(REG_PROG_ADDR, 32'h0, ANSWER_DONE);
    for (int r = 0; r < 8; r++)
      for (int k = 0; k < 4; k++)
        ring_post_expect(REG_PROG_DATA, rows[r][k]);
    ring_settle();
    ring_expect(REG_PROG_ADDR, 32'h8, "after eight rows read");

    // half a row is never written
    foreach (fresh[k])
      fresh[k] = random_word();
    ring_write(REG_PROG_ADDR, 32'h3, ANSWER_DONE);
    ring_write(REG_PROG_DATA, fresh[0], ANSWER_DONE);
    ring_write(REG_PROG_DATA, fresh[1], ANSWER_DONE);
    ring_write(REG_PROG_ADDR, 32'h2, ANSWER_DONE);
    for (int r = 2; r < 5; r++)
      for (int k = 0; k < 4; k++)
        ring_post_expect(REG_PROG_DATA, rows[r][k]);
    ring_settle();

    // a whole row leaves its neighbours alone
    ring_write(REG_PROG_ADDR, 32'h3, ANSWER_DONE);
    foreach (fresh[k])
      ring_post(1'b1, REG_PROG_DATA, fresh[k], ANSWER_DONE);
    ring_settle();
    ring_expect(REG_PROG_ADDR, 32'h4, "after one row written");
    foreach (fresh[k])
      rows[3][k] = fresh[k];
    ring_write(REG_PROG_ADDR, 32'h2, ANSWER_DONE);
    for (int r = 2; r < 5; r++)
      for (int k = 0; k < 4; k++)
        ring_post_expect(REG_PROG_DATA, rows[r][k]);
    ring_settle();
    end_check(errors_before);
  endtask

  task automatic table_row_loads();
    logic [31:0] rows [4][8];
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("table rows over the ring");
    ring_post(1'b1, REG_TABLE_ADDR, 32'd40, ANSWER_DONE);
    for (int r = 0; r < 3; r++)
      for (int k = 0; k < 8; k++) begin
        rows[r][k] = random_word();
        ring_post(1'b1, REG_TABLE_DATA, rows[r][k], ANSWER_DONE);
      end
    ring_settle();
    ring_expect(REG_TABLE_ADDR, 32'd43, "after three rows written");
    ring_write(REG_TABLE_ADDR, 32'd200, ANSWER_DONE);
    for (int k = 0; k < 8; k++) begin
      rows[3][k] = random_word();
      ring_post(1'b1, REG_TABLE_DATA, rows[3][k], ANSWER_DONE);
    end
    for (int k = 0; k < 5; k++)
      ring_post(1'b1, REG_TABLE_DATA, random_word(), ANSWER_DONE);
    ring_settle();
    ring_write(REG_TABLE_ADDR, 32'd40, ANSWER_DONE);
    for (int r = 0; r < 3; r++)
      for (int k = 0; k < 8; k++)
        ring_post_expect(REG_TABLE_DATA, rows[r][k]);
    ring_settle();
    ring_expect(REG_TABLE_ADDR, 32'd43, "after three rows read");
    ring_write(REG_TABLE_ADDR, 32'd200, ANSWER_DONE);
    for (int k = 0; k < 8; k++)
      ring_post_expect(REG_TABLE_DATA, rows[3][k]);
    ring_post_expect(REG_TABLE_ADDR, 32'd201);
    ring_settle();
    ring_write(REG_TABLE_ADDR, 32'd201, ANSWER_DONE);
    end_check(errors_before);
  endtask

  task automatic commands_in_reset();
    header_t     header;
    logic [31:0] value;
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("commands while the core is in reset");
    value = random_word();
    ring_write(REG_SCRATCH, value, ANSWER_DONE);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (8)
      @(posedge clk);
    ring_post(1'b0, REG_STATUS, 32'h0, ANSWER_IN_RESET);
    ring_post(1'b1, REG_CTRL, CTRL_START, ANSWER_IN_RESET);
    ring_post(1'b0, REG_CYCLES, 32'h0, ANSWER_IN_RESET);
    ring_post_expect(REG_SCRATCH, value);
    header = header_t'(random_word());
    header.hop = 8'd2;
    ring_frame(header, random_word(), ANSWER_ANY);
    ring_post_expect(REG_START_PC, 32'h155);
    ring_settle();
    @(posedge clk);
    rst_n <= 1'b1;
    wait_core_ready();
    status_expect(STATUS_HALTED, "after the reset, the start command not executed");
    end_check(errors_before);
  endtask

  task automatic refused_loads();
    logic [31:0] staged [4];
    logic [31:0] table_row [8];
    logic [31:0] value;
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("row loads and reads while the program runs");
    case_reset();
    ring_post(1'b1, REG_TABLE_ADDR, 32'd9, ANSWER_DONE);
    foreach (table_row[k]) begin
      table_row[k] = random_word();
      ring_post(1'b1, REG_TABLE_DATA, table_row[k], ANSWER_DONE);
    end
    ring_settle();
    load_echo();
    ring_write(REG_CTRL, CTRL_START, ANSWER_DONE);
    repeat (10)
      @(posedge ring_clk);
    status_expect_masked(STATUS_RUNNING | STATUS_HALTED, STATUS_RUNNING, "echo program running");

    // program row: staging words are taken, the row write is refused
    ring_write(REG_PROG_ADDR, 32'd100, ANSWER_DONE);
    foreach (staged[k])
      staged[k] = random_word();
    for (int k = 0; k < 3; k++)
      ring_post(1'b1, REG_PROG_DATA, staged[k], ANSWER_DONE);
    ring_post(1'b1, REG_PROG_DATA, staged[3], ANSWER_REFUSED);
    ring_settle();
    status_expect_masked(32'h00f3, 32'h0061, "refused program row write");
    ring_expect(REG_PROG_ADDR, 32'd100, "after a refused row write");
    ring_read(REG_PROG_DATA, value, ANSWER_REFUSED);
    ring_write(REG_CTRL, CTRL_START, ANSWER_REFUSED);
    clear_errors_in_status();
    status_expect_masked(32'h00f3, 32'h0001, "clear command while running");

    // table row
    ring_write(REG_TABLE_ADDR, 32'd9, ANSWER_DONE);
    for (int k = 0; k < 7; k++)
      ring_post(1'b1, REG_TABLE_DATA, random_word(), ANSWER_DONE);
    ring_post(1'b1, REG_TABLE_DATA, random_word(), ANSWER_REFUSED);
    ring_settle();
    status_expect_masked(32'h00f3, 32'h0061, "refused table row write");
    ring_expect(REG_TABLE_ADDR, 32'd9, "after a refused row write");
    clear_errors_in_status();

    // the program was not disturbed
    echo_feed(3);
    echo_drain(4000);

    // the refused program row completes from its staging words once halted
    case_reset();
    ring_write(REG_PROG_DATA, staged[3], ANSWER_DONE);
    ring_expect(REG_PROG_ADDR, 32'd101, "after the row write completed");
    ring_write(REG_PROG_ADDR, 32'd100, ANSWER_DONE);
    foreach (staged[k])
      ring_post_expect(REG_PROG_DATA, staged[k]);
    ring_settle();

    // the refused table row never reached the table
    ring_write(REG_TABLE_ADDR, 32'd9, ANSWER_DONE);
    foreach (table_row[k])
      ring_post_expect(REG_TABLE_DATA, table_row[k]);
    ring_settle();
    end_check(errors_before);
  endtask

  // a table row write during a 2048-element lookup is refused and the lookup is unaffected
  task automatic lookup_refusal();
    logic [31:0]  entries [32];
    logic [15:0]  samples [2048];
    logic [127:0] beat;
    logic [31:0]  staged [8];
    logic [31:0]  words [$];
    int unsigned  errors_before;
    int unsigned  index;
    logic [31:0]  status;
    errors_before = all_errors();
    begin_check("table row write refused during a lookup");
    case_reset();
    ring_post(1'b1, REG_TABLE_ADDR, 32'h0, ANSWER_DONE);
    foreach (entries[e]) begin
      entries[e] = random_word();
      ring_post(1'b1, REG_TABLE_DATA, entries[e], ANSWER_DONE);
    end
    ring_settle();
    words.push_back(setl(2048, 0, 0));
    words.push_back(rot(2, 1'b0, 0));
    words.push_back(vop(OP_LOOKUP, 0, 1, 2, INT16, INT16, CINT16));
    words.push_back(rot(2, 1'b1, 512));
    words.push_back(HALT);
    load_words(0, words);
    ring_write(REG_START_PC, 32'h0, ANSWER_DONE);
    ring_write(REG_TABLE_ADDR, 32'h1, ANSWER_DONE);
    foreach (staged[k]) begin
      staged[k] = random_word();
      if (k < 7)
        ring_post(1'b1, REG_TABLE_DATA, staged[k], ANSWER_DONE);
    end
    ring_settle();

    // indices 0 to 31 in bits 15:5, noise below
    foreach (samples[i]) begin
      index = random_word() % 32;
      samples[i] = 16'((index << 5) | (random_word() % 32));
    end
    for (int n = 0; n < 512; n++) begin
      for (int e = 0; e < 4; e++)
        beat[32*e +: 32] = entries[samples[4*n + e][9:5]];
      u_sink.expected.push_back({n == 511, beat});
    end
    ring_write(REG_CTRL, CTRL_START, ANSWER_DONE);
    for (int n = 0; n < 256; n++) begin
      for (int e = 0; e < 8; e++)
        beat[16*e +: 16] = samples[8*n + e];
      u_source.push({n == 255, beat});
    end
    wait_taken(4000);
    repeat (40)
      @(posedge clk);
    ring_write(REG_TABLE_DATA, staged[7], ANSWER_REFUSED);
    status_expect_masked(32'h00f3, 32'h0061, "table row write during the lookup");
    clear_errors_in_status();
    case_origin = clk_count;
    wait_outputs(512, 8000);
    wait_halted(8000, status);
    ring_expect(REG_TABLE_ADDR, 32'h1, "after the refused row write");
    ring_write(REG_TABLE_DATA, staged[7], ANSWER_DONE);
    ring_expect(REG_TABLE_ADDR, 32'h2, "after the row write completed");
    ring_write(REG_TABLE_ADDR, 32'h1, ANSWER_DONE);
    foreach (staged[k])
      ring_post_expect(REG_TABLE_DATA, staged[k]);
    ring_settle();
    end_check(errors_before);
  endtask

  task automatic ring_backpressure();
    header_t     header;
    logic [31:0] value;
    int unsigned sent;
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("ring_out_ready held low");
    value = random_word();
    u_ring.hold_ready_low = 1'b1;
    sent = u_ring.sent;
    for (int i = 0; i < 3; i++) begin
      ring_post(1'b1, REG_SCRATCH, value + i, ANSWER_DONE);
      header = header_t'(random_word());
      header.hop = 8'(3 + i);
      ring_frame(header, random_word(), ANSWER_ANY);
    end
    ring_post_expect(REG_SCRATCH, value + 2);
    ring_post_expect(REG_STATUS, STATUS_HALTED);
    repeat (80)
      @(posedge ring_clk);
    if (u_ring.sent - sent >= 8)
      error("the node took all eight frames while ring_out_ready was low");
    if (ring_in_ready)
      error("ring_in_ready is high after 80 cycles of ring_out_ready low");
    u_ring.hold_ready_low = 1'b0;
    ring_settle();
    end_check(errors_before);
  endtask

  task automatic run_ring();
    ring_registers();
    pass_through();
    back_to_back();
    program_row_loads();
    table_row_loads();
    commands_in_reset();
    refused_loads();
    lookup_refusal();
    ring_backpressure();
    run_case("smoke");
  endtask

  // resets
  task automatic wait_received(int unsigned beats, int unsigned limit);
    longint unsigned start;
    start = clk_count;
    while (u_sink.received < beats && clk_count - start < limit)
      @(posedge clk);
    if (u_sink.received < beats)
      error($sformatf("%0d of %0d echo beats after %0d cycles", u_sink.received, beats, limit));
  endtask

  // leaves in the source only what is left of the open block
  task automatic keep_rest_of_block();
    int unsigned last;
    if (!u_source.block_open) begin
      u_source.beats.delete();
      return;
    end
    last = 0;
    while (last < u_source.beats.size() && !u_source.beats[last][128])
      last++;
    while (u_source.beats.size() > last + 1)
      void'(u_source.beats.pop_back());
  endtask

  task automatic core_reset_in_traffic();
    header_t     header;
    logic [31:0] value;
    int unsigned sent;
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("core reset alone in program and stream traffic");
    case_reset();
    load_echo();
    value = random_word();
    ring_write(REG_SCRATCH, value, ANSWER_DONE);
    ring_write(REG_CTRL, CTRL_START, ANSWER_DONE);
    echo_feed(10);
    wait_received(2 * ECHO_BEATS, 4000);

    // a start command meets the reset; it would be refused if the core answered first
    sent = u_ring.sent;
    ring_post(1'b1, REG_CTRL, CTRL_START, ANSWER_IN_RESET);
    wait_frames_sent(sent + 1);
    @(posedge clk);
    u_source.paused = 1'b1;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (4)
      @(posedge clk);
    $display("core reset with %0d output beats outstanding and the input block %s", u_sink.expected.size(),
             u_source.block_open ? "open" : "closed");
    u_sink.expected.delete();
    echo_last.delete();

    // the node serves and forwards while the core is in reset
    header = header_t'(random_word());
    header.hop = 8'd2;
    ring_frame(header, random_word(), ANSWER_ANY);
    header = header_t'(random_word());
    header.hop = 8'd0;
    ring_frame(header, random_word(), ANSWER_ANY);
    ring_post_expect(REG_SCRATCH, value);
    ring_post(1'b0, REG_STATUS, 32'h0, ANSWER_IN_RESET);
    ring_settle();
    @(posedge clk);
    rst_n <= 1'b1;
    wait_core_ready();

    status_expect(STATUS_HALTED | (u_source.block_open ? STATUS_BLOCK_OPEN : 32'h0), "after the core reset");
    ring_expect(REG_SCRATCH, value, "after the core reset");
    ring_expect(REG_START_PC, ECHO_PC, "after the core reset");
    repeat (3) begin
      repeat (30)
        @(posedge ring_clk);
      status_expect(STATUS_HALTED | (u_source.block_open ? STATUS_BLOCK_OPEN : 32'h0), "halted until started");
    end

    // the rest of the interrupted block is dropped, and the program starts again when told
    keep_rest_of_block();
    u_source.paused = 1'b0;
    wait_taken(2000);
    repeat (4)
      @(posedge clk);
    status_expect(STATUS_HALTED, "after the rest of the interrupted block");
    ring_write(REG_CTRL, CTRL_START, ANSWER_DONE);
    echo_feed(3);
    echo_drain(4000);
    end_check(errors_before);
  endtask

  task automatic ring_reset_in_program();
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("ring reset alone in a running program");
    case_reset();
    load_echo();
    ring_write(REG_SCRATCH, random_word(), ANSWER_DONE);
    ring_write(REG_TABLE_ADDR, 32'h7, ANSWER_DONE);
    ring_write(REG_CTRL, CTRL_START, ANSWER_DONE);
    echo_feed(2);
    wait_received(ECHO_BEATS, 4000);
    echo_feed(8);

    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (6)
      @(posedge ring_clk);
    @(negedge ring_clk);
    u_ring.clear();
    ring_post_expect(REG_SCRATCH, 32'h0);
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_settle();
    ring_expect(REG_START_PC, 32'h0, "after the ring reset");
    ring_expect(REG_PROG_ADDR, 32'h0, "after the ring reset");
    ring_expect(REG_TABLE_ADDR, 32'h0, "after the ring reset");
    ring_expect(REG_ID, ID_VALUE, "after the ring reset");
    status_expect_masked(STATUS_RUNNING | STATUS_HALTED | STATUS_ERROR, STATUS_RUNNING,
                         "program running through the ring reset");
    echo_drain(8000);
    echo_feed(2);
    echo_drain(4000);
    end_check(errors_before);
  endtask

  task automatic short_core_reset();
    logic [31:0] value;
    int unsigned sent;
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("core reset of five cycles with a command pending");
    case_reset();
    load_echo();
    value = random_word();
    ring_write(REG_SCRATCH, value, ANSWER_DONE);
    sent = u_ring.sent;
    ring_post(1'b1, REG_CTRL, CTRL_START, ANSWER_IN_RESET);
    wait_frames_sent(sent + 1);
    @(posedge clk);
    core_reset(5);
    ring_settle();
    wait_core_ready();
    repeat (3) begin
      status_expect(STATUS_HALTED, "no command repeated or invented after the reset");
      repeat (30)
        @(posedge ring_clk);
    end
    ring_expect(REG_SCRATCH, value, "after the short reset");
    ring_expect(REG_START_PC, ECHO_PC, "after the short reset");
    ring_write(REG_PROG_ADDR, ECHO_ROW, ANSWER_DONE);
    ring_post_expect(REG_PROG_DATA, setl(8 * ECHO_BEATS, 0, 0));
    ring_post_expect(REG_PROG_DATA, rot(2, 1'b0, 0));
    ring_post_expect(REG_PROG_DATA, vop(OP_COPY, 0, 1, 2, INT16, INT16, INT16));
    ring_post_expect(REG_PROG_DATA, rot(2, 1'b0, ECHO_BEATS));
    ring_settle();
    ring_write(REG_CTRL, CTRL_START, ANSWER_DONE);
    echo_feed(3);
    echo_drain(4000);
    end_check(errors_before);
  endtask

  // a core reset while the ring domain is in reset is held until the ring reset ends
  task automatic core_reset_in_ring_reset();
    int unsigned errors_before;
    int unsigned waited;
    errors_before = all_errors();
    begin_check("core reset while the ring domain is in reset");
    case_reset();
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (3)
      @(posedge ring_clk);
    core_reset(8);
    repeat (200) begin
      @(posedge clk);
      if (s_axis_tready)
        error("s_axis_tready is high after a core reset that the ring reset should hold");
    end
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    wait_core_ready();
    status_expect(STATUS_HALTED, "after both resets ended");
    waited = 0;
    while (!s_axis_tready && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!s_axis_tready)
      error("s_axis_tready stays low after both resets ended");
    end_check(errors_before);
  endtask

  // a reset of both domains together closes an open input block
  task automatic both_resets_with_block_open();
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("both resets with an input block open");
    case_reset();
    for (int n = 0; n < 3; n++)
      u_source.push({1'b0, random_beat()});
    wait_taken(2000);
    repeat (4)
      @(posedge clk);
    status_expect(STATUS_HALTED | STATUS_BLOCK_OPEN, "three beats of a block taken");
    both_resets();
    status_expect(STATUS_HALTED, "after both resets");
    end_check(errors_before);
    read_case("smoke");
    name_case("smoke after both resets");
    finish_case(1'b0);
  endtask

  task automatic ring_reset(int unsigned cycles);
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (cycles)
      @(posedge ring_clk);
    ring_rst_n <= 1'b1;
  endtask

  // frames in flight as a reset begins, the fourth a core read so that a command is pending.
  // answers that return before the reset are judged, and the rest are dropped with it
  task automatic post_traffic_frames();
    header_t header;
    for (int i = 0; i < 7; i++) begin
      header = header_t'(random_word());
      header.hop = 8'd2;
      if (i == 3)
        ring_post(1'b0, REG_STATUS, 32'h0, ANSWER_ANY);
      else if (i % 2 == 0)
        ring_post(1'b1, REG_SCRATCH, random_word(), ANSWER_ANY);
      else
        ring_frame(header, random_word(), ANSWER_ANY);
    end
  endtask

  // a core read sent as a reset ends finds the core either still in reset or halted
  task automatic check_early_status(string what);
    $display("%s: STATUS answered with status %0d", what, u_ring.last_status);
    if (u_ring.last_status == 3'd1 && u_ring.last_value != 32'h0)
      error($sformatf("%s: STATUS answered in reset with data %h, expected zero", what, u_ring.last_value));
    else if (u_ring.last_status == 3'd0 && (u_ring.last_value & ~STATUS_BLOCK_OPEN) != STATUS_HALTED)
      error($sformatf("%s: STATUS reads %h, expected the halted state", what, u_ring.last_value));
    else if (u_ring.last_status > 3'd1)
      error($sformatf("%s: STATUS answered with status %0d", what, u_ring.last_status));
  endtask

  task automatic expect_core_zeros(string what);
    ring_expect(REG_CYCLES, 32'h0, what);
    ring_expect(REG_ACC_RE_LO, 32'h0, what);
    ring_expect(REG_ACC_RE_HI, 32'h0, what);
    ring_expect(REG_ACC_IM_LO, 32'h0, what);
    ring_expect(REG_ACC_IM_HI, 32'h0, what);
    ring_expect(REG_ACC_INDEX, 32'h0, what);
    ring_expect(REG_FILL_LEN, 32'h0, what);
    ring_expect(REG_BIST_FAIL, 32'h0, what);
  endtask

  task automatic expect_ring_zeros(string what);
    ring_expect(REG_SCRATCH, 32'h0, what);
    ring_expect(REG_START_PC, 32'h0, what);
    ring_expect(REG_PROG_ADDR, 32'h0, what);
    ring_expect(REG_TABLE_ADDR, 32'h0, what);
    ring_expect(REG_ID, ID_VALUE, what);
  endtask

  // each reset by itself with nothing running
  task automatic resets_while_idle();
    logic [31:0] value;
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("each reset alone while idle");
    case_reset();
    load_fill_program();
    value = random_word();
    ring_write(REG_SCRATCH, value, ANSWER_DONE);
    for (int n = 0; n < 3; n++)
      u_source.push({n == 2, random_beat()});
    expect_fill_length(3, "before both resets");
    both_resets();
    status_expect(STATUS_HALTED, "after both resets");
    expect_core_zeros("after both resets");
    expect_ring_zeros("after both resets");

    // the ring registers outlast a core reset alone
    load_fill_program();
    ring_write(REG_SCRATCH, value, ANSWER_DONE);
    ring_write(REG_PROG_ADDR, 32'd33, ANSWER_DONE);
    ring_write(REG_TABLE_ADDR, 32'd44, ANSWER_DONE);
    core_reset(8);
    wait_core_ready();
    status_expect(STATUS_HALTED, "after a core reset alone");
    ring_expect(REG_SCRATCH, value, "after a core reset alone");
    ring_expect(REG_START_PC, FILL_PC, "after a core reset alone");
    ring_expect(REG_PROG_ADDR, 32'd33, "after a core reset alone");
    ring_expect(REG_TABLE_ADDR, 32'd44, "after a core reset alone");

    // and clear in a ring reset alone, which leaves the core as it was
    ring_reset(6);
    expect_ring_zeros("after a ring reset alone");
    status_expect(STATUS_HALTED, "after a ring reset alone");
    end_check(errors_before);
  endtask

  // a block and a core read are offered in the first cycle after rst_n rises
  task automatic core_reset_first_accesses();
    logic [31:0] value;
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("accesses in the first cycle after a core reset");
    case_reset();
    load_fill_program();
    value = random_word();
    ring_write(REG_SCRATCH, value, ANSWER_DONE);
    u_source.paused = 1'b1;
    for (int n = 0; n < 6; n++)
      u_source.push({n == 5, random_beat()});
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (8)
      @(posedge clk);
    @(negedge clk);
    u_source.paused = 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    ring_post(1'b0, REG_STATUS, 32'h0, ANSWER_ANY);
    ring_settle();
    check_early_status("first cycle after a core reset");
    ring_expect(REG_SCRATCH, value, "after a core reset");
    wait_core_ready();
    wait_taken(2000);
    expect_fill_length(6, "block offered in the first cycle after a core reset");
    status_expect(STATUS_HALTED, "after the block");
    end_check(errors_before);
  endtask

  // frames are offered in the first ring_clk cycle after ring_rst_n rises, and the
  // streams run on throughout
  task automatic ring_reset_in_traffic();
    int unsigned sent;
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("ring reset alone in ring and stream traffic");
    case_reset();
    load_echo();
    ring_write(REG_CTRL, CTRL_START, ANSWER_DONE);
    echo_feed(2);
    wait_received(ECHO_BEATS, 4000);
    echo_feed(8);
    sent = u_ring.sent;
    post_traffic_frames();
    wait_frames_sent(sent + 4);

    // answers wait on ring_out as the reset begins
    u_ring.hold_ready_low = 1'b1;
    repeat (4)
      @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (6)
      @(posedge ring_clk);
    @(negedge ring_clk);
    $display("ring reset with %0d frames unanswered and %0d output beats outstanding", u_ring.pending(),
             u_sink.expected.size());
    u_ring.clear();
    u_ring.hold_ready_low = 1'b0;
    ring_post_expect(REG_SCRATCH, 32'h0);
    ring_post_expect(REG_START_PC, 32'h0);
    ring_post_expect(REG_ID, ID_VALUE);
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_settle();
    status_expect_masked(STATUS_RUNNING | STATUS_HALTED | STATUS_ERROR, STATUS_RUNNING,
                         "program running through the ring reset");
    echo_drain(8000);
    echo_feed(2);
    echo_drain(4000);
    end_check(errors_before);
  endtask

  // both resets meet a half-taken input block, a draining output and ring frames in flight, and
  // the rest of the block and a core read are offered in the first cycle after they end
  task automatic both_resets_in_traffic();
    int unsigned sent;
    int unsigned rest;
    int unsigned waited;
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("both resets in program, stream and ring traffic");
    case_reset();
    u_source.clear_counts();
    load_echo();
    ring_write(REG_CTRL, CTRL_START, ANSWER_DONE);
    echo_feed(10);
    wait_received(2 * ECHO_BEATS, 4000);
    sent = u_ring.sent;
    post_traffic_frames();
    wait_frames_sent(sent + 2);
    waited = 0;
    while (!(u_source.block_open && u_source.accepted % ECHO_BEATS inside {[8:20]}) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    u_source.paused = 1'b1;

    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (6)
      @(posedge ring_clk);
    @(negedge ring_clk);
    $display("both resets with %0d frames unanswered, %0d output beats outstanding and the input block %s",
             u_ring.pending(), u_sink.expected.size(), u_source.block_open ? "open" : "closed");
    u_ring.clear();
    u_sink.expected.delete();
    echo_last.delete();
    keep_rest_of_block();
    rest = u_source.beats.size();
    u_source.block_open = 1'b0;
    ring_post(1'b0, REG_STATUS, 32'h0, ANSWER_ANY);
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(negedge clk);
    u_source.paused = 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    ring_settle();
    check_early_status("first cycle after both resets");
    wait_core_ready();

    // the flag was cleared, so the rest of the block is taken as a block of its own
    wait_taken(2000);
    repeat (4)
      @(posedge clk);
    status_expect(STATUS_HALTED, "after both resets and the rest of the block");
    expect_core_zeros("after both resets in traffic");
    expect_ring_zeros("after both resets in traffic");
    if (rest == 0) begin
      error("no input block was open at the resets");
    end else begin
      load_fill_program();
      expect_fill_length(rest, "rest of the interrupted block after both resets");
    end
    end_check(errors_before);
  endtask

  // the reset synchronizers are bypassed in test mode; the engine still works
  task automatic smoke_in_test_mode();
    test_mode = 1'b1;
    both_resets();
    read_case("smoke");
    name_case("smoke in test mode");
    finish_case(1'b0);
    test_mode = 1'b0;
    both_resets();
  endtask

  task automatic run_resets();
    resets_while_idle();
    core_reset_in_traffic();
    core_reset_first_accesses();
    ring_reset_in_program();
    ring_reset_in_traffic();
    both_resets_in_traffic();
    short_core_reset();
    block_after_reset();
    core_reset_in_ring_reset();
    both_resets_with_block_open();
    smoke_in_test_mode();
  endtask

  // memory BIST
  task automatic wait_bist_done(string what, logic [17:0] fail_map = '0);
    longint unsigned start;
    start = clk_count;
    while (!mbist_done && clk_count - start < 100000) begin
      if (mbist_fail)
        error($sformatf("%s: mbist_fail is high before mbist_done", what));
      @(posedge clk);
    end
    bist_window = 1'b0;
    if (!mbist_done)
      error($sformatf("%s: mbist_done did not rise within 100000 cycles", what));
    if (mbist_fail && fail_map == '0)
      error($sformatf("%s: mbist_fail is high", what));
    if (!mbist_fail && fail_map != '0)
      error($sformatf("%s: mbist_fail is low", what));
    status_expect(STATUS_HALTED | STATUS_BIST_DONE | (fail_map != '0 ? STATUS_BIST_FAIL : 32'h0), what);
    ring_expect(REG_BIST_FAIL, 32'(fail_map), what);
  endtask

  task automatic bist_pin_pulse();
    @(posedge clk);
    mbist_start <= 1'b1;
    repeat (4)
      @(posedge clk);
    mbist_start <= 1'b0;
  endtask

  // march c- ends on reads of zero, so every macro holds zeros afterwards
  task automatic bist_leaves_zeros();
    logic [31:0] words [$];
    ring_write(REG_PROG_ADDR, 32'd7, ANSWER_DONE);
    repeat (4)
      ring_expect(REG_PROG_DATA, 32'h0, "program memory after BIST");
    ring_write(REG_TABLE_ADDR, 32'd200, ANSWER_DONE);
    repeat (8)
      ring_expect(REG_TABLE_DATA, 32'h0, "table after BIST");
    words.push_back(rot(1, 1'b1, 4));
    words.push_back(32'h1000_0000);
    load_words(0, words);
    ring_write(REG_START_PC, 32'd0, ANSWER_DONE);
    for (int n = 0; n < 4; n++)
      u_sink.expected.push_back({n == 3, 128'h0});
    ring_write(REG_CTRL, CTRL_START, ANSWER_DONE);
    echo_drain(4000);
  endtask

  task automatic bist_runs();
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("BIST started by mbist_start");
    if (mbist_done || mbist_fail)
      error("mbist_done or mbist_fail high before any BIST");
    @(posedge clk);
    mbist_start <= 1'b1;
    repeat (4)
      @(posedge clk);
    bist_window = 1'b1;
    mbist_start <= 1'b0;
    status_expect_masked(STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_RUNNING | STATUS_HALTED,
                         STATUS_BIST_BUSY | STATUS_HALTED, "during BIST");
    wait_bist_done("BIST by mbist_start");
    bist_leaves_zeros();
    end_check(errors_before);

    errors_before = all_errors();
    begin_check("BIST started by the ring command");
    ring_write(REG_CTRL, CTRL_BIST, ANSWER_DONE);
    bist_window = 1'b1;
    if (mbist_done)
      error("mbist_done still high after a new start");
    status_expect_masked(STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_RUNNING | STATUS_HALTED,
                         STATUS_BIST_BUSY | STATUS_HALTED, "during BIST");
    ring_write(REG_CTRL, CTRL_START, ANSWER_REFUSED);
    wait_bist_done("BIST by the ring command");
    end_check(errors_before);
  endtask

  task automatic bist_refused();
    int unsigned errors_before;
    errors_before = all_errors();
    begin_check("BIST start refused while the program runs");
    load_echo();
    ring_write(REG_CTRL, CTRL_START, ANSWER_DONE);
    repeat (10)
      @(posedge ring_clk);
    ring_write(REG_CTRL, CTRL_BIST, ANSWER_REFUSED);
    status_expect_masked(32'h07f3, STATUS_BIST_DONE | 32'h0051, "BIST command while running");
    if (!mbist_done)
      error("mbist_done changed by a refused start");
    clear_errors_in_status();
    bist_pin_pulse();
    repeat (20)
      @(posedge clk);
    status_expect_masked(32'h07f3, STATUS_BIST_DONE | 32'h0051, "mbist_start while running");
    if (!mbist_done)
      error("mbist_done changed by a refused start");
    clear_errors_in_status();
    echo_feed(3);
    echo_drain(4000);
    end_check(errors_before);

    errors_before = all_errors();
    begin_check("BIST start refused with an input block open");
    case_reset();
    if (mbist_done)
      error("mbist_done still high after a core reset");
    for (int n = 0; n < 3; n++)
      u_source.push({1'b0, random_beat()});
    wait_taken(2000);
    bist_pin_pulse();
    repeat (20)
      @(posedge clk);
    status_expect_masked(32'h17f3, STATUS_BLOCK_OPEN | STATUS_HALTED | 32'h0050, "mbist_start with a block open");
    ring_write(REG_CTRL, CTRL_BIST, ANSWER_REFUSED);
    if (mbist_done)
      error("mbist_done changed by a refused start");
    u_source.push({1'b1, random_beat()});
    wait_taken(2000);
    clear_errors_in_status();
    end_check(errors_before);
  endtask

  // the program memory's model sticks one read bit from +stuck_from_ns on, so this
  // check comes last and first waits for that time
  task automatic bist_finds_stuck_bit();
    int unsigned errors_before;
    int unsigned stuck_from_ns;
    if (!$value$plusargs("stuck_from_ns=%d", stuck_from_ns))
      return;
    errors_before = all_errors();
    begin_check("BIST finds a stuck bit in the program memory");
    if ($realtime >= stuck_from_ns)
      error($sformatf("the checks before ran past %0d ns, where the bit sticks", stuck_from_ns));
    while ($realtime < stuck_from_ns)
      @(posedge clk);
    bist_pin_pulse();
    bist_window = 1'b1;
    wait_bist_done("BIST with a stuck bit", 18'h1_0000);
    repeat (20)
      @(posedge clk);
    if (!mbist_done || !mbist_fail)
      error($sformatf("mbist_done %b and mbist_fail %b did not hold", mbist_done, mbist_fail));
    end_check(errors_before);
  endtask

  task automatic run_bist();
    bist_runs();
    bist_refused();
    run_case("smoke");
    run_case("op_lookup");
    bist_finds_stuck_bit();
  endtask

  // BIST start against the stream input and a start command
  localparam int unsigned RACE_BLOCK_BEATS = 32;
  localparam int unsigned RACE_FILL_BEATS = 4;

  bit              race_watch = 1'b0;
  logic            race_done_last = 1'b0;
  bit              race_bist_started = 1'b0;
  bit              race_bist_ended = 1'b0;
  bit              race_fail_seen = 1'b0;
  int unsigned     race_taken = 0;
  int unsigned     race_taken_before_end = 0;
  longint unsigned race_start_cycle = 0;
  string           race_check;

  typedef logic [128:0] beat_list_t [$];

  // mbist_done is high before every race, so its fall marks the start of BIST
  always @(posedge clk) begin
    if (race_watch) begin
      if (race_done_last && !mbist_done && !race_bist_started) begin
        race_bist_started = 1'b1;
        race_start_cycle = case_cycle();
      end
      if (race_bist_started && !race_bist_ended && mbist_done) begin
        race_bist_ended = 1'b1;
        race_taken_before_end = race_taken;
      end
      if (mbist_fail)
        race_fail_seen = 1'b1;
      if (s_axis_tvalid_pin && s_axis_tready)
        race_taken++;
    end
    race_done_last = mbist_done;
  end

  task automatic race_begin(string what);
    name_case(what);
    u_sink.clear(what);
    case_origin = clk_count;
    if (!mbist_done || mbist_fail)
      error($sformatf("mbist_done %b and mbist_fail %b before the race, expected 1 and 0", mbist_done, mbist_fail));
    race_bist_started = 1'b0;
    race_bist_ended = 1'b0;
    race_fail_seen = 1'b0;
    race_taken = 0;
    race_taken_before_end = 0;
    race_watch = 1'b1;
  endtask

  task automatic race_end(bit bist_ran);
    race_watch = 1'b0;
    if (!bist_ran && race_bist_started)
      error($sformatf("mbist_done fell at cycle %0d after the start was taken as refused", race_start_cycle));
    if (race_fail_seen)
      error("mbist_fail rose");
  endtask

  // either BIST ran and no beat was taken before it ended, or the start was refused with error
  // code 5 and mbist_done and mbist_fail kept their values
  task automatic race_outcome(output bit bist_ran);
    repeat (30)
      @(posedge clk);
    bist_ran = race_bist_started;
    if (bist_ran) begin
      bist_window = 1'b1;
      status_expect_masked(32'h1ff3, STATUS_BIST_BUSY | STATUS_HALTED, "during BIST");
      wait_bist_done("after BIST");
      if (race_taken_before_end != 0)
        error($sformatf("%0d input beats taken before BIST ended, BIST started at cycle %0d", race_taken_before_end,
                        race_start_cycle));
    end else begin
      status_expect_masked(32'h1ff3, STATUS_HALTED | STATUS_BIST_DONE | 32'h0050, "BIST start refused");
      if (!mbist_done || mbist_fail)
        error($sformatf("mbist_done %b and mbist_fail %b after a refused start", mbist_done, mbist_fail));
      clear_errors_in_status();
    end
  endtask

  // offers a block at the fifth negedge and raises mbist_start for eight edges, so that its first
  // sampled-high edge lies offset edges after the one that can take the block's first beat
  task automatic race_pin_against(logic [128:0] beats [$], int offset);
    @(negedge clk);
    for (int c = 0; c <= 13 + offset; c++) begin
      if (c == 4)
        foreach (beats[n])
          u_source.push(beats[n]);
      if (c == 5 + offset)
        mbist_start <= 1'b1;
      if (c == 13 + offset)
        mbist_start <= 1'b0;
      @(negedge clk);
    end
  endtask

  // the command races count their delays from the first clk edge that sees the header on ring_in
  task automatic wait_header(header_t header);
    int unsigned waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(ring_in_valid && ring_in_sof && ring_in_data == 32'(header)) && waited < 20000);
    if (waited >= 20000)
      error($sformatf("header %h never offered on ring_in", header));
  endtask

  task automatic race_drain(logic [128:0] expected [$], logic [31:0] words [$]);
    logic [31:0] status;
    load_words(0, words);
    ring_write(REG_START_PC, 32'h0, ANSWER_DONE);
    foreach (expected[n])
      u_sink.expected.push_back(expected[n]);
    ring_write(REG_CTRL, CTRL_START, ANSWER_DONE);
    case_origin = clk_count;
    echo_drain(4000);
    wait_halted(4000, status);
    status_expect_masked(32'h1ff3, STATUS_HALTED | STATUS_BIST_DONE, "after the drain");
  endtask

  function automatic beat_list_t race_block(int unsigned beats);
    beat_list_t block;
    for (int n = 0; n < beats; n++)
      block.push_back({n == beats - 1, random_beat()});
    return block;
  endfunction

  int unsigned race_ran;
  int unsigned race_refused;

  task automatic race_sweep(string check);
    race_check = check;
    begin_check(check);
    race_ran = 0;
    race_refused = 0;
  endtask

  task automatic race_count(bit bist_ran, string answer);
    $display("RACE %s: %s%s", current_case, bist_ran ? "BIST ran" : "BIST refused", answer);
    if (bist_ran)
      race_ran++;
    else
      race_refused++;
  endtask

  task automatic race_verdict(int unsigned errors_before);
    name_case(race_check);
    $display("RACE %s: BIST ran %0d times, refused %0d times", race_check, race_ran, race_refused);
    if (race_ran == 0 || race_refused == 0)
      error("the sweep reached only one of the two outcomes");
    end_check(errors_before);
  endtask

  task automatic race_pin_block();
    logic [128:0] block [$];
    logic [31:0]  words [$];
    int unsigned  errors_before;
    bit           bist_ran;
    errors_before = all_errors();
    race_sweep("mbist_start at the first beat of a block");
    words = '{rot(2, 1'b0, 0), rot(0, 1'b1, RACE_BLOCK_BEATS), HALT};
    for (int offset = -4; offset <= 4; offset++) begin
      race_begin($sformatf("mbist_start %0d edges after beat 0", offset));
      block = race_block(RACE_BLOCK_BEATS);
      race_pin_against(block, offset);
      race_outcome(bist_ran);
      wait_taken(2000);
      race_drain(block, words);
      race_end(bist_ran);
      race_count(bist_ran, "");
    end
    race_verdict(errors_before);
  endtask

  task automatic race_command_block();
    logic [128:0] block [$];
    logic [31:0]  words [$];
    int unsigned  errors_before;
    bit           bist_ran;
    header_t      header;
    logic [2:0]   answer;
    errors_before = all_errors();
    race_sweep("BIST command at the first beat of a block");
    words = '{rot(2, 1'b0, 0), rot(0, 1'b1, RACE_BLOCK_BEATS), HALT};
    header = '{hop: 8'd1, write: 1'b1, status: 3'd0, reserved: 4'd0, address: REG_CTRL};
    for (int delay = 30; delay <= 44; delay++) begin
      race_begin($sformatf("block offered %0d cycles after the BIST command", delay));
      block = race_block(RACE_BLOCK_BEATS);
      ring_settle();
      ring_post(1'b1, REG_CTRL, CTRL_BIST, ANSWER_ANY);
      wait_header(header);
      repeat (delay - 1)
        @(posedge clk);
      @(negedge clk);
      foreach (block[n])
        u_source.push(block[n]);
      ring_settle();
      answer = u_ring.last_status;
      race_outcome(bist_ran);
      if (answer != (bist_ran ? 3'd0 : 3'd2))
        error($sformatf("BIST command answered with status %0d, and BIST %s", answer, bist_ran ? "ran" : "did not run"));
      wait_taken(2000);
      race_drain(block, words);
      race_end(bist_ran);
      race_count(bist_ran, $sformatf(", command answered with status %0d", answer));
    end
    race_verdict(errors_before);
  endtask

  // a complete fill waits for its rotation, so a one-beat block can only enter the skid buffer
  task automatic race_pin_fill();
    logic [128:0] fill [$];
    logic [128:0] single [$];
    logic [128:0] expected [$];
    logic [31:0]  words [$];
    int unsigned  errors_before;
    bit           bist_ran;
    errors_before = all_errors();
    race_sweep("mbist_start at a beat behind a complete fill");
    words = '{rot(2, 1'b0, 0), rot(0, 1'b1, RACE_FILL_BEATS), rot(0, 1'b1, 1), HALT};
    for (int offset = -4; offset <= 4; offset++) begin
      fill = race_block(RACE_FILL_BEATS);
      single = race_block(1);
      foreach (fill[n])
        u_source.push(fill[n]);
      wait_taken(200);
      repeat (20)
        @(posedge clk);
      race_begin($sformatf("mbist_start %0d edges after the beat behind the fill", offset));
      race_pin_against(single, offset);
      race_outcome(bist_ran);
      wait_taken(2000);

      // the march overwrites the waiting fill with its background of zeros
      expected.delete();
      foreach (fill[n])
        expected.push_back(bist_ran ? {fill[n][128], 128'h0} : fill[n]);
      expected.push_back(single[0]);
      race_drain(expected, words);
      race_end(bist_ran);
      race_count(bist_ran, "");
    end
    race_verdict(errors_before);
  endtask

  task automatic race_pin_start();
    logic [31:0] words [$];
    logic [31:0] status;
    logic [31:0] cycles;
    int unsigned errors_before;
    bit          bist_ran;
    header_t     header;
    logic [2:0]  answer;
    errors_before = all_errors();
    race_sweep("mbist_start against a start command");
    words = '{setl(2048, 0, 0), vop(OP_COPY, 0, 1, 2, INT16, INT16, INT16), HALT};
    header = '{hop: 8'd1, write: 1'b1, status: 3'd0, reserved: 4'd0, address: REG_CTRL};
    for (int delay = 28; delay <= 46; delay++) begin
      both_resets();
      ring_expect(REG_CYCLES, 32'h0, "after both resets");
      ring_write(REG_CTRL, CTRL_BIST, ANSWER_DONE);
      bist_window = 1'b1;
      wait_bist_done("BIST before the race");
      load_words(0, words);
      ring_write(REG_START_PC, 32'h0, ANSWER_DONE);

      race_begin($sformatf("mbist_start %0d cycles after the start command", delay));
      ring_post(1'b1, REG_CTRL, CTRL_START, ANSWER_ANY);
      wait_header(header);
      repeat (delay)
        @(posedge clk);
      mbist_start <= 1'b1;
      repeat (8)
        @(posedge clk);
      mbist_start <= 1'b0;
      ring_settle();
      answer = u_ring.last_status;
      repeat (30)
        @(posedge clk);
      bist_ran = race_bist_started;
      if (bist_ran) begin
        bist_window = 1'b1;
        if (answer != 3'd2)
          error($sformatf("start command answered with status %0d, and BIST ran from cycle %0d", answer,
                          race_start_cycle));
        wait_bist_done("after BIST");
      end else begin
        if (answer != 3'd0)
          error($sformatf("start command answered with status %0d, and BIST was refused", answer));
        case_origin = clk_count;
        wait_halted(4000, status);
        status_expect_masked(32'h1ff3, STATUS_HALTED | STATUS_BIST_DONE | 32'h0050, "program ran, BIST refused");
        ring_read(REG_CYCLES, cycles, ANSWER_DONE);
        if (cycles == 32'h0)
          error("CYCLES reads zero, so the COPY never ran");
        if (!mbist_done || mbist_fail)
          error($sformatf("mbist_done %b and mbist_fail %b after a refused start", mbist_done, mbist_fail));
      end
      race_end(bist_ran);
      race_count(bist_ran, $sformatf(", start answered with status %0d", answer));
    end
    clear_errors_in_status();
    race_verdict(errors_before);
  endtask

  task automatic run_bist_races();
    int unsigned errors_before;
    u_source.valid_percent = 100;
    u_sink.ready_percent = 100;
    errors_before = all_errors();
    begin_check("BIST before the races");
    ring_write(REG_CTRL, CTRL_BIST, ANSWER_DONE);
    bist_window = 1'b1;
    wait_bist_done("first BIST");
    end_check(errors_before);
    race_pin_block();
    race_command_block();
    race_pin_fill();
    race_pin_start();
  endtask

  int unsigned watchdog_us = 200;

  initial begin
    string test;
    real   clk_period_ns;
    real   ring_period_ns;
    int    period_ps;
    int    seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.909;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("watchdog_us=%d", watchdog_us) && (test == "ring" || test == "bist_races"))
      watchdog_us = 600;

    period_ps = int'(clk_period_ns * 1000.0);
    clk_low_ns = (period_ps / 2) / 1000.0;
    clk_high_ns = (period_ps - period_ps / 2) / 1000.0;

    // loading is bound by the ring, so runs that do not test the ring itself clock it faster
    // unless ring_period_ns is given, as the power workload does
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
      ring_period_ns = (test == "ring" || test == "resets" || test == "bist_races") ? 10.0 : 1.3;
    ring_half_ns = ring_period_ns / 2.0;
    watch_ports = test == "streams" || test == "ring" || test == "resets" || test == "bist" || test == "bist_races";

    random_state ^= 32'(seed) * 32'h9e37_79b9;
    u_source.seed(seed);
    u_sink.seed(seed);
    clocks_on = 1'b1;

    fork
      begin
        #(watchdog_us * 1000.0);
        error($sformatf("watchdog: the run took more than %0d us", watchdog_us));
        finish_run();
      end
    join_none

    $display("RUN %s seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test, seed, clk_period_ns, ring_period_ns);
    both_resets();
    case (test)
      "workload":   run_workload();
      "figures":    run_figures();
      "ops":        run_ops();
      "addressing": run_addressing();
      "programs":   run_programs();
      "errors":     run_errors();
      "streams":    run_streams();
      // the races need the ring at 10 ns, and the bench has no run to spare for them alone
      "ring": begin
        run_ring();
        run_bist_races();
      end
      "resets":     run_resets();
      "bist":       run_bist();
      "bist_races": run_bist_races();
      "stalls":     run_stalls();
      default:      error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
