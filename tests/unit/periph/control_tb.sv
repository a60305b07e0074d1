module control_tb;

  localparam real CORE_PERIOD = 0.909;
  localparam real RING_PERIOD = 10.0;

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CTRL       = 16'h0001;
  localparam logic [15:0] ADDR_STATUS     = 16'h0002;
  localparam logic [15:0] ADDR_START_PC   = 16'h0003;
  localparam logic [15:0] ADDR_PROG_ADDR  = 16'h0004;
  localparam logic [15:0] ADDR_PROG_DATA  = 16'h0005;
  localparam logic [15:0] ADDR_TABLE_ADDR = 16'h0006;
  localparam logic [15:0] ADDR_TABLE_DATA = 16'h0007;
  localparam logic [15:0] ADDR_SCRATCH    = 16'h0008;
  localparam logic [15:0] ADDR_CYCLES     = 16'h0010;
  localparam logic [15:0] ADDR_ACC_RE_LO  = 16'h0011;
  localparam logic [15:0] ADDR_ACC_RE_HI  = 16'h0012;
  localparam logic [15:0] ADDR_ACC_IM_LO  = 16'h0013;
  localparam logic [15:0] ADDR_ACC_IM_HI  = 16'h0014;
  localparam logic [15:0] ADDR_ACC_INDEX  = 16'h0015;
  localparam logic [15:0] ADDR_FILL_LEN   = 16'h0016;
  localparam logic [15:0] ADDR_BIST_FAIL  = 16'h0017;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         test_mode;
  logic         core_rst;
  logic         both_rst;
  logic         ring_in_valid;
  logic         ring_in_sof;
  logic [31:0]  ring_in_data;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [31:0]  ring_out_data;
  logic         ring_out_ready;
  logic         mbist_start;
  logic         mbist_done;
  logic         mbist_fail;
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
  logic [127:0] pm_macro_rdata;
  logic         tb_ext_en;
  logic         tb_ext_ce;
  logic         tb_ext_we;
  logic [7:0]   tb_ext_addr;
  logic [255:0] tb_ext_wdata;
  logic [255:0] tb_rdata;
  logic [255:0] tb_macro_rdata;

  always #(CORE_PERIOD / 2) clk = !clk;

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  vpu_control dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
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

  string test_name;
  int    seed;
  int    errors;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors > 20)
      $fatal(1, "BENCH FAIL: too many errors");
  endtask

  // macros, taken by the external pins only while their enable is high
  bit pm_fault;
  bit tb_fault;

  vpu_sram_256x128 u_program_memory (
    .clk  (clk),
    .ce   (pm_ext_en && pm_ext_ce),
    .we   (pm_ext_we),
    .addr (pm_ext_addr),
    .wdata(pm_ext_wdata),
    .rdata(pm_macro_rdata)
  );

  vpu_sram_256x256 u_table (
    .clk  (clk),
    .ce   (tb_ext_en && tb_ext_ce),
    .we   (tb_ext_we),
    .addr (tb_ext_addr),
    .wdata(tb_ext_wdata),
    .rdata(tb_macro_rdata)
  );

  assign pm_rdata = pm_macro_rdata ^ {120'd0, pm_fault, 7'd0};
  assign tb_rdata = tb_macro_rdata ^ {tb_fault, 255'd0};

  int program_writes [256];
  int table_writes [256];
  logic [127:0] program_image [256];
  logic [255:0] table_image [256];

  // outputs are judged only once the reset has acted
  bit armed;

  always @(posedge clk) begin
    armed <= armed || core_rst;
  end

  always @(posedge clk) begin
    if (armed && pm_ext_en && !seq_idle)
      fail("program memory taken while the sequencer is not idle");
    if (armed && tb_ext_en && !seq_idle)
      fail("table taken while the sequencer is not idle");
    if (armed && pm_ext_en && pm_ext_ce && pm_ext_we && !bist_active) begin
      program_writes[pm_ext_addr]++;
      program_image[pm_ext_addr] = pm_ext_wdata;
    end
    if (armed && tb_ext_en && tb_ext_ce && tb_ext_we && !bist_active) begin
      table_writes[tb_ext_addr]++;
      table_image[tb_ext_addr] = tb_ext_wdata;
    end
  end

  // sequencer model
  int   start_count;
  int   halt_count;
  int   clear_count;
  int   overflow_clear_count;
  int   error_count [16];
  int   halt_timer;
  logic [9:0] last_start_pc;

  always @(posedge clk) begin
    if (core_rst || !armed) begin
      seq_running <= 1'b0;
      seq_idle    <= 1'b1;
      seq_err_code <= 4'd0;
      halt_timer  = 0;
    end else begin
      if (seq_start) begin
        start_count++;
        last_start_pc = seq_start_pc;
        if (seq_running)
          fail("start pulse while running");
        seq_running <= 1'b1;
        seq_idle    <= 1'b0;
      end
      if (seq_halt) begin
        halt_count++;
        if (seq_running && halt_timer == 0)
          halt_timer = 6;
      end
      if (halt_timer > 0) begin
        halt_timer--;
        if (halt_timer == 3)
          seq_running <= 1'b0;
        if (halt_timer == 0)
          seq_idle <= 1'b1;
      end
      if (seq_err_clear) begin
        clear_count++;
        seq_err_code <= 4'd0;
      end
      if (seq_err_set) begin
        error_count[seq_err_set_code]++;
        seq_err_code <= seq_err_set_code;
        if (seq_err_clear)
          fail("error set and clear in one cycle");
      end
      if (overflow_clear)
        overflow_clear_count++;
    end
  end

  // slice BIST engines: done stays high for two cycles after a start, as a
  // registered engine's would
  logic [15:0] slice_fault;
  int          slice_count [4];
  bit          slice_run [4];
  int          slice_start_count;

  bit bist_active_last;

  always @(posedge clk) begin
    bist_active_last <= bist_active;
    if (core_rst || !armed) begin
      slice_bist_done <= '0;
      slice_bist_fail <= '0;
      for (int s = 0; s < 4; s++)
        slice_run[s] = 1'b0;
    end else if (slice_bist_start) begin
      slice_start_count++;
      if (!bist_active_last)
        fail("engines started in the first cycle of bist_active");
      for (int s = 0; s < 4; s++) begin
        slice_run[s]   = 1'b1;
        slice_count[s] = 0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (slice_run[s]) begin
          slice_count[s]++;
          if (slice_count[s] == 2) begin
            slice_bist_done[s]         <= 1'b0;
            slice_bist_fail[4*s +: 4]  <= 4'd0;
          end
          if (slice_count[s] == 300 + 40 * s) begin
            slice_bist_done[s]        <= 1'b1;
            slice_bist_fail[4*s +: 4] <= slice_fault[4*s +: 4];
            slice_run[s]              = 1'b0;
          end
        end
      end
    end
  end

  // ring host: a queue of beats in, a queue of beats out
  logic [32:0] tx_queue [$];
  logic [32:0] rx_queue [$];
  int          tx_percent;
  int          rx_percent;
  bit          tx_taken;
  bit          out_held;
  logic [32:0] out_last;
  int          ready_low_after_reset;

  // a ring reset may drop a beat on offer, for as long as the node is held
  int ring_reset_age;

  always @(posedge ring_clk) begin
    tx_taken = ring_in_valid && ring_in_ready;
    ring_reset_age = ring_rst_n ? ring_reset_age + 1 : 0;
    if (ring_out_valid && ring_out_ready)
      rx_queue.push_back({ring_out_sof, ring_out_data});
    if (out_held && (!ring_out_valid || {ring_out_sof, ring_out_data} !== out_last) && ring_reset_age > 10)
      fail("ring_out beat changed while waiting for ready");
    out_held = ring_out_valid && !ring_out_ready;
    out_last = {ring_out_sof, ring_out_data};
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
    end else if (!ring_in_valid || tx_taken) begin
      if (tx_queue.size() > 0 && $urandom_range(99) < tx_percent) begin
        logic [32:0] beat;
        beat = tx_queue.pop_front();
        ring_in_valid <= 1'b1;
        ring_in_sof   <= beat[32];
        ring_in_data  <= beat[31:0];
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
    ring_out_ready <= $urandom_range(99) < rx_percent;
  end

  function automatic logic [31:0] header(input logic [7:0] hop, input bit write, input logic [3:0] reserved,
                                         input logic [15:0] address);
    return {hop, write, 3'd0, reserved, address};
  endfunction

  task automatic send_frame(input logic [7:0] hop, input bit write, input logic [3:0] reserved, input logic [15:0] address,
                            input logic [31:0] data);
    tx_queue.push_back({1'b1, header(hop, write, reserved, address)});
    tx_queue.push_back({1'b0, data});
  endtask

  task automatic receive_beats(input int count);
    int waited;
    waited = 0;
    while (rx_queue.size() < count && waited < 2000) begin
      @(posedge ring_clk);
      waited++;
    end
    if (rx_queue.size() < count)
      fail($sformatf("timed out waiting for %0d ring beats", count));
  endtask

  // one frame to this node and its answer
  task automatic transact(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [2:0] status, output logic [31:0] value);
    logic [3:0]  reserved;
    logic [32:0] head;
    logic [32:0] body;
    reserved = 4'($urandom());
    send_frame(8'd1, write, reserved, address, data);
    receive_beats(2);
    status = 3'd7;
    value  = 32'hx;
    if (rx_queue.size() >= 2) begin
      head = rx_queue.pop_front();
      body = rx_queue.pop_front();
      if (head[32] !== 1'b1 || body[32] !== 1'b0)
        fail("answer beats out of frame");
      if (head[31:0] !== {8'd0, write, 3'(head[22:20]), reserved, address})
        fail($sformatf("answer header %h for address %h", head[31:0], address));
      status = head[22:20];
      value  = body[31:0];
      if (write && value !== data)
        fail($sformatf("write answer changed the data beat: %h, sent %h", value, data));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [2:0] expected_status);
    logic [2:0]  status;
    logic [31:0] value;
    transact(1'b0, address, 32'h0, status, value);
    if (status !== expected_status || value !== expected)
      fail($sformatf("read %h: %h status %0d, expected %h status %0d", address, value, status, expected, expected_status));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [2:0] expected_status);
    logic [2:0]  status;
    logic [31:0] value;
    transact(1'b1, address, data, status, value);
    if (status !== expected_status)
      fail($sformatf("write %h: status %0d, expected %0d", address, status, expected_status));
  endtask

  task automatic pulse_core_reset(input int count);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (count) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic power_up();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait (!core_rst);
    ring_cycles(4);
  endtask

  // row helpers
  task automatic load_program_row(input logic [7:0] row, input logic [127:0] data, input logic [2:0] last_status);
    expect_write(ADDR_PROG_ADDR, {24'd0, row}, 3'd0);
    for (int k = 0; k < 4; k++)
      expect_write(ADDR_PROG_DATA, data[32*k +: 32], k == 3 ? last_status : 3'd0);
  endtask

  task automatic load_table_row(input logic [7:0] row, input logic [255:0] data);
    expect_write(ADDR_TABLE_ADDR, {24'd0, row}, 3'd0);
    for (int k = 0; k < 8; k++)
      expect_write(ADDR_TABLE_DATA, data[32*k +: 32], 3'd0);
  endtask

  function automatic logic [127:0] random_row();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic halt_sequencer();
    expect_write(ADDR_CTRL, 32'h2, 3'd0);
    core_cycles(10);
    if (!seq_idle)
      fail("sequencer still running after halt");
  endtask

  task automatic run_bist(input bit by_pin);
    int waited;
    if (by_pin) begin
      @(negedge clk);
      mbist_start = 1'b1;
      core_cycles(3);
      @(negedge clk);
      mbist_start = 1'b0;
    end else begin
      expect_write(ADDR_CTRL, 32'h4, 3'd0);
    end
    waited = 0;
    while (!mbist_done && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!mbist_done)
      fail("BIST did not finish");
  endtask

  // counts of effects in the core, to find repeated or invented commands
  function automatic int core_effects();
    int total;
    total = start_count + halt_count;
    for (int row = 0; row < 256; row++)
      total += program_writes[row] + table_writes[row];
    return total;
  endfunction

  initial begin
    logic [2:0]   status;
    logic [31:0]  value;
    logic [127:0] rows [8];
    logic [255:0] table_rows [3];

    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    errors          = 0;
    armed           = 1'b0;
    ring_reset_age  = 0;
    tx_percent      = 80;
    rx_percent      = 70;
    test_mode       = 1'b0;
    mbist_start     = 1'b0;
    ring_in_valid   = 1'b0;
    ring_in_sof     = 1'b0;
    ring_in_data    = '0;
    ring_out_ready  = 1'b0;
    slice_fault     = '0;
    pm_fault        = 1'b0;
    tb_fault        = 1'b0;
    seq_err_pc      = 10'h2a5;
    cycles          = 16'($urandom());
    acc_re          = {8'($urandom()), $urandom()};
    acc_im          = {8'($urandom()), $urandom()};
    acc_index       = 12'($urandom());
    fill_len        = 10'($urandom());
    overflow        = 1'b1;
    block_open      = 1'b0;
    stream_idle     = 1'b1;
    for (int row = 0; row < 256; row++) begin
      program_writes[row] = 0;
      table_writes[row]   = 0;
    end

    power_up();

    case (test_name)
      "registers": begin
        expect_read(ADDR_ID, 32'h5650_0001, 3'd0);
        expect_read(ADDR_SCRATCH, 32'h0, 3'd0);
        expect_write(ADDR_SCRATCH, 32'hdead_beef, 3'd0);
        expect_read(ADDR_SCRATCH, 32'hdead_beef, 3'd0);
        expect_write(ADDR_START_PC, 32'hffff_f123, 3'd0);
        expect_read(ADDR_START_PC, 32'h123, 3'd0);
        expect_write(ADDR_PROG_ADDR, 32'h1ab, 3'd0);
        expect_read(ADDR_PROG_ADDR, 32'hab, 3'd0);
        expect_write(ADDR_TABLE_ADDR, 32'h3cd, 3'd0);
        expect_read(ADDR_TABLE_ADDR, 32'hcd, 3'd0);
        expect_read(ADDR_CTRL, 32'h0, 3'd0);
        // read-only and unknown
        expect_write(ADDR_ID, 32'h1, 3'd3);
        expect_write(ADDR_STATUS, 32'h1, 3'd3);
        for (logic [15:0] address = ADDR_CYCLES; address <= ADDR_BIST_FAIL; address++)
          expect_write(address, 32'h5, 3'd3);
        expect_read(16'h0009, 32'h0, 3'd3);
        expect_read(16'h000f, 32'h0, 3'd3);
        expect_read(16'h0018, 32'h0, 3'd3);
        expect_read(16'h0020, 32'h0, 3'd3);
        expect_read(16'h8001, 32'h0, 3'd3);
        expect_write(16'h0108, 32'h0, 3'd3);
        expect_read(ADDR_SCRATCH, 32'hdead_beef, 3'd0);
        // core registers
        expect_read(ADDR_CYCLES, {16'd0, cycles}, 3'd0);
        expect_read(ADDR_ACC_RE_LO, acc_re[31:0], 3'd0);
        expect_read(ADDR_ACC_RE_HI, {24'd0, acc_re[39:32]}, 3'd0);
        expect_read(ADDR_ACC_IM_LO, acc_im[31:0], 3'd0);
        expect_read(ADDR_ACC_IM_HI, {24'd0, acc_im[39:32]}, 3'd0);
        expect_read(ADDR_ACC_INDEX, {20'd0, acc_index}, 3'd0);
        expect_read(ADDR_FILL_LEN, {22'd0, fill_len}, 3'd0);
        expect_read(ADDR_BIST_FAIL, 32'h0, 3'd0);
        block_open = 1'b1;
        expect_read(ADDR_STATUS, {6'd0, seq_err_pc, 3'd0, 1'b1, 1'b1, 3'b000, 4'd0, 2'd0, 1'b1, 1'b0}, 3'd0);
        block_open = 1'b0;
        // start, halt, clear
        expect_write(ADDR_CTRL, 32'h1, 3'd0);
        core_cycles(4);
        if (start_count != 1 || last_start_pc != 10'h123 || !seq_running)
          fail($sformatf("start: %0d pulses, pc %h", start_count, last_start_pc));
        expect_read(ADDR_STATUS, {6'd0, seq_err_pc, 3'd0, 1'b0, 1'b1, 3'b000, 4'd0, 2'd0, 1'b0, 1'b1}, 3'd0);
        expect_write(ADDR_CTRL, 32'h1, 3'd2);
        expect_write(ADDR_CTRL, 32'h2, 3'd0);
        core_cycles(10);
        if (halt_count != 1 || seq_running || !seq_idle)
          fail("halt did not stop the sequencer");
        expect_write(ADDR_CTRL, 32'h2, 3'd0);
        if (halt_count != 2 || start_count != 1)
          fail("halt while halted");
        expect_write(ADDR_CTRL, 32'h8, 3'd0);
        core_cycles(2);
        if (clear_count != 1 || overflow_clear_count != 1)
          fail("clear command");
        // halt and start in one write: the halt goes first
        expect_write(ADDR_CTRL, 32'h3, 3'd0);
        core_cycles(4);
        if (start_count != 2)
          fail("halt and start in one write");
      end

      "forward": begin
        // frames to nodes further on, answered frames and stray beats pass in order
        logic [32:0] expected [$];
        rx_percent = 50;
        for (int n = 0; n < 60; n++) begin
          logic [7:0]  hop;
          logic [31:0] head;
          logic [31:0] data;
          int          kind;
          kind = $urandom_range(9);
          hop  = kind < 3 ? 8'd0 : kind < 7 ? 8'($urandom_range(2, 255)) : 8'd1;
          head = {hop, 1'($urandom()), 3'($urandom()), 4'($urandom()), 16'($urandom())};
          data = $urandom();
          if (kind == 9) begin
            tx_queue.push_back({1'b0, data});
            expected.push_back({1'b0, data});
          end else if (hop == 8'd1) begin
            head[23]   = 1'b1;
            head[22:0] = {3'd0, 4'($urandom()), ADDR_SCRATCH};
            tx_queue.push_back({1'b1, head});
            tx_queue.push_back({1'b0, data});
            expected.push_back({1'b1, 8'd0, head[23:0]});
            expected.push_back({1'b0, data});
          end else begin
            tx_queue.push_back({1'b1, head});
            tx_queue.push_back({1'b0, data});
            expected.push_back({1'b1, hop == 8'd0 ? hop : hop - 8'd1, head[23:0]});
            expected.push_back({1'b0, data});
          end
        end
        receive_beats(expected.size());
        foreach (expected[i]) begin
          if (i >= rx_queue.size())
            break;
          if (rx_queue[i] !== expected[i])
            fail($sformatf("beat %0d: %h, expected %h", i, rx_queue[i], expected[i]));
        end
        rx_queue.delete();
        // back-to-back commands, each holding the input while it crosses
        for (int n = 0; n < 8; n++)
          send_frame(8'd1, 1'b0, 4'd0, ADDR_CYCLES, 32'd0);
        receive_beats(16);
        for (int n = 0; n < 8; n++) begin
          logic [32:0] head;
          logic [32:0] body;
          head = rx_queue.pop_front();
          body = rx_queue.pop_front();
          if (head !== {1'b1, 8'd0, 1'b0, 3'd0, 4'd0, ADDR_CYCLES} || body !== {1'b0, 16'd0, cycles})
            fail($sformatf("back-to-back read %0d: %h %h", n, head, body));
        end
      end

      "rows": begin
        for (int r = 0; r < 8; r++)
          rows[r] = random_row();
        // the row is written whole at its fourth word, then the address advances
        expect_write(ADDR_PROG_ADDR, 32'd10, 3'd0);
        for (int r = 0; r < 8; r++) begin
          for (int k = 0; k < 4; k++) begin
            if (k == 3 && program_writes[10 + r] != 0)
              fail("program row written before its last word");
            expect_write(ADDR_PROG_DATA, rows[r][32*k +: 32], 3'd0);
          end
          if (program_writes[10 + r] != 1 || program_image[10 + r] !== rows[r])
            fail($sformatf("program row %0d: %0d writes, %h", 10 + r, program_writes[10 + r], program_image[10 + r]));
        end
        expect_read(ADDR_PROG_ADDR, 32'd18, 3'd0);
        // read-back advances the same way
        expect_write(ADDR_PROG_ADDR, 32'd10, 3'd0);
        for (int r = 0; r < 8; r++)
          for (int k = 0; k < 4; k++)
            expect_read(ADDR_PROG_DATA, rows[r][32*k +: 32], 3'd0);
        // writing the address restarts the word counter
        expect_write(ADDR_PROG_ADDR, 32'd11, 3'd0);
        expect_read(ADDR_PROG_DATA, rows[1][31:0], 3'd0);
        expect_write(ADDR_PROG_ADDR, 32'd11, 3'd0);
        expect_read(ADDR_PROG_DATA, rows[1][31:0], 3'd0);
        expect_read(ADDR_PROG_DATA, rows[1][63:32], 3'd0);
        // table rows of eight words, ending at the last row
        for (int r = 0; r < 3; r++)
          table_rows[r] = {random_row(), random_row()};
        expect_write(ADDR_TABLE_ADDR, 32'd254, 3'd0);
        for (int r = 0; r < 3; r++) begin
          for (int k = 0; k < 8; k++)
            expect_write(ADDR_TABLE_DATA, table_rows[r][32*k +: 32], 3'd0);
        end
        if (table_writes[254] != 1 || table_writes[255] != 1 || table_writes[0] != 1 || table_image[255] !== table_rows[1])
          fail("table rows");
        expect_read(ADDR_TABLE_ADDR, 32'd1, 3'd0);
        expect_write(ADDR_TABLE_ADDR, 32'd255, 3'd0);
        for (int r = 1; r < 3; r++)
          for (int k = 0; k < 8; k++)
            expect_read(ADDR_TABLE_DATA, table_rows[r][32*k +: 32], 3'd0);
        expect_read(ADDR_TABLE_ADDR, 32'd1, 3'd0);
        if (start_count != 0 || error_count[6] != 0)
          fail("row loads touched the sequencer");
      end

      "refusals": begin
        rows[0] = random_row();
        rows[1] = random_row();
        load_program_row(8'd20, rows[0], 3'd0);
        expect_write(ADDR_CTRL, 32'h1, 3'd0);
        core_cycles(4);
        // loads while running: refused, macro, address and counter unchanged
        expect_write(ADDR_PROG_ADDR, 32'd20, 3'd0);
        for (int k = 0; k < 4; k++)
          expect_write(ADDR_PROG_DATA, rows[1][32*k +: 32], k == 3 ? 3'd2 : 3'd0);
        expect_write(ADDR_PROG_DATA, rows[1][127:96], 3'd2);
        expect_read(ADDR_PROG_DATA, 32'd0, 3'd2);
        expect_read(ADDR_PROG_ADDR, 32'd20, 3'd0);
        expect_write(ADDR_TABLE_DATA, 32'h1, 3'd0);
        expect_read(ADDR_TABLE_DATA, 32'd0, 3'd2);
        core_cycles(4);
        if (program_writes[20] != 1 || program_image[20] !== rows[0])
          fail("refused row reached the macro");
        if (error_count[6] != 4)
          fail($sformatf("load refusals recorded %0d times", error_count[6]));
        if (seq_err_code != 4'd6 || !seq_running)
          fail("refusal code or running state");
        // start while running, BIST while running
        expect_write(ADDR_CTRL, 32'h1, 3'd2);
        expect_write(ADDR_CTRL, 32'h4, 3'd2);
        core_cycles(4);
        if (start_count != 1 || error_count[5] != 1 || slice_start_count != 0)
          fail("start or BIST accepted while running");
        @(negedge clk);
        mbist_start = 1'b1;
        core_cycles(20);
        mbist_start = 1'b0;
        if (error_count[5] != 2 || slice_start_count != 0 || mbist_done)
          fail("pin BIST start while running");
        // after a halt the same fourth word goes through with the staged words
        halt_sequencer();
        expect_write(ADDR_PROG_DATA, rows[1][127:96], 3'd0);
        if (program_writes[20] != 2 || program_image[20] !== rows[1])
          fail("row after refusal");
        expect_read(ADDR_PROG_ADDR, 32'd21, 3'd0);
        // BIST while a stream block is open or the output is busy
        stream_idle = 1'b0;
        expect_write(ADDR_CTRL, 32'h4, 3'd2);
        @(negedge clk);
        mbist_start = 1'b1;
        core_cycles(3);
        mbist_start = 1'b0;
        core_cycles(3);
        if (error_count[5] != 4 || slice_start_count != 0)
          fail("BIST start while the stream is busy");
        stream_idle = 1'b1;
        // clear and a refused BIST start in one write: the error stays
        stream_idle = 1'b0;
        expect_write(ADDR_CTRL, 32'hc, 3'd2);
        core_cycles(3);
        if (seq_err_code != 4'd5)
          fail("clear then refusal in one write");
        stream_idle = 1'b1;
      end

      "bist": begin
        expect_write(ADDR_START_PC, 32'h10, 3'd0);
        run_bist(1'b1);
        if (mbist_fail || slice_start_count != 1)
          fail("clean BIST");
        expect_read(ADDR_BIST_FAIL, 32'h0, 3'd0);
        expect_read(ADDR_STATUS, {6'd0, seq_err_pc, 3'd0, 1'b0, 1'b1, 3'b010, 4'd0, 2'd0, 1'b1, 1'b0}, 3'd0);
        // a failing bank and both top macros
        slice_fault = 16'h0200;
        pm_fault    = 1'b1;
        tb_fault    = 1'b1;
        fork
          run_bist(1'b0);
          begin
            core_cycles(100);
            if (!bist_active || !pm_ext_en || !tb_ext_en)
              fail("BIST not active");
            expect_write(ADDR_CTRL, 32'h1, 3'd2);
            expect_write(ADDR_PROG_DATA, 32'h0, 3'd0);
            expect_read(ADDR_PROG_DATA, 32'h0, 3'd2);
            expect_read(ADDR_STATUS, {6'd0, seq_err_pc, 3'd0, 1'b0, 1'b1, 3'b001, 4'd6, 2'd0, 1'b1, 1'b0}, 3'd0);
            expect_write(ADDR_CTRL, 32'h4, 3'd2);
          end
        join
        if (!mbist_fail || start_count != 0 || slice_start_count != 2)
          fail("failing BIST");
        expect_read(ADDR_BIST_FAIL, 32'h30200, 3'd0);
        // done and fail hold until a core reset
        core_cycles(50);
        if (!mbist_done || !mbist_fail)
          fail("BIST result not held");
        pulse_core_reset(3);
        wait (!core_rst);
        ring_cycles(4);
        if (mbist_done || mbist_fail)
          fail("BIST result kept through a core reset");
        expect_read(ADDR_BIST_FAIL, 32'h0, 3'd0);
        // the program memory holds test patterns now and loads again
        pm_fault = 1'b0;
        rows[0]  = random_row();
        load_program_row(8'd3, rows[0], 3'd0);
        expect_write(ADDR_PROG_ADDR, 32'd3, 3'd0);
        for (int k = 0; k < 4; k++)
          expect_read(ADDR_PROG_DATA, rows[0][32*k +: 32], 3'd0);
      end

      "ring_reset": begin
        // a program runs while frames flow, then the ring alone is reset
        expect_write(ADDR_SCRATCH, 32'h1234_5678, 3'd0);
        expect_write(ADDR_START_PC, 32'h44, 3'd0);
        expect_write(ADDR_CTRL, 32'h1, 3'd0);
        for (int n = 0; n < 6; n++) begin
          send_frame(8'd1, 1'b0, 4'd0, ADDR_STATUS, 32'd0);
          send_frame(8'd3, 1'b0, 4'd0, ADDR_STATUS, 32'd0);
        end
        ring_cycles(7);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        tx_queue.delete();
        ring_cycles(3);
        // a frame offered in the first ring cycle after the reset ends
        @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
        rx_queue.delete();
        tx_percent = 100;
        send_frame(8'd1, 1'b1, 4'd0, ADDR_SCRATCH, 32'h0bad_cafe);
        ready_low_after_reset = 0;
        while (!ring_in_ready) begin
          @(posedge ring_clk);
          ready_low_after_reset++;
        end
        if (ready_low_after_reset < 2)
          fail($sformatf("ring_in_ready high %0d cycles after the ring reset", ready_low_after_reset));
        receive_beats(2);
        if (rx_queue.size() == 2 && (rx_queue[0] !== {1'b1, header(8'd0, 1'b1, 4'd0, ADDR_SCRATCH)} ||
                                     rx_queue[1] !== {1'b0, 32'h0bad_cafe}))
          fail($sformatf("first frame after the ring reset: %h %h", rx_queue[0], rx_queue[1]));
        rx_queue.delete();
        tx_percent = 80;
        expect_read(ADDR_SCRATCH, 32'h0bad_cafe, 3'd0);
        expect_read(ADDR_START_PC, 32'h0, 3'd0);
        if (!seq_running || start_count != 1 || halt_count != 0)
          fail("the ring reset disturbed the program");
        expect_read(ADDR_STATUS, {6'd0, seq_err_pc, 3'd0, 1'b0, 1'b1, 3'b000, 4'd0, 2'd0, 1'b0, 1'b1}, 3'd0);
        expect_write(ADDR_CTRL, 32'h2, 3'd0);
        if (halt_count != 1)
          fail("halt after the ring reset");
        // the ring reset during a pending row write: written at most once
        halt_sequencer();
        expect_write(ADDR_PROG_ADDR, 32'd7, 3'd0);
        for (int k = 0; k < 3; k++)
          expect_write(ADDR_PROG_DATA, 32'(k), 3'd0);
        send_frame(8'd1, 1'b1, 4'd0, ADDR_PROG_DATA, 32'd3);
        wait (dut.u_ring_node.cmd_request);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        tx_queue.delete();
        ring_cycles(2);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_cycles(20);
        rx_queue.delete();
        if (program_writes[7] > 1)
          fail("row written twice across a ring reset");
        expect_read(ADDR_PROG_ADDR, 32'd0, 3'd0);
        // a core reset inside a ring reset lasts until the ring reset ends
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_cycles(3);
        pulse_core_reset(5);
        ring_cycles(12);
        if (!core_rst || !both_rst)
          fail("core reset inside a ring reset was released early");
        @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
        ring_cycles(12);
        if (core_rst || both_rst)
          fail("core still in reset after the ring reset ended");
        expect_read(ADDR_CYCLES, {16'd0, cycles}, 3'd0);
      end

      "power_up": begin
        // the ring leaves reset first and the core follows its own pin
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        ring_cycles(3);
        @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
        ring_cycles(10);
        if (!core_rst)
          fail("core left reset with rst_n low");
        expect_read(ADDR_ID, 32'h5650_0001, 3'd0);
        expect_read(ADDR_STATUS, 32'h0, 3'd1);
        @(negedge clk);
        rst_n = 1'b1;
        ring_cycles(6);
        if (core_rst)
          fail("core still in reset");
        expect_read(ADDR_CYCLES, {16'd0, cycles}, 3'd0);
        // both resets together, the core pin released first: the core waits for the ring
        @(negedge ring_clk);
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        ring_cycles(3);
        @(negedge clk);
        rst_n = 1'b1;
        ring_cycles(10);
        if (!core_rst || !both_rst)
          fail("core left reset during the ring reset");
        @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
        ring_cycles(10);
        if (core_rst)
          fail("core still in reset after both ended");
        expect_read(ADDR_SCRATCH, 32'h0, 3'd0);
        expect_read(ADDR_CYCLES, {16'd0, cycles}, 3'd0);
      end

      "core_reset": begin
        expect_write(ADDR_SCRATCH, 32'h5555_aaaa, 3'd0);
        expect_write(ADDR_START_PC, 32'h21, 3'd0);
        expect_write(ADDR_PROG_ADDR, 32'd9, 3'd0);
        expect_write(ADDR_PROG_DATA, 32'h99, 3'd0);
        expect_write(ADDR_CTRL, 32'h1, 3'd0);
        // during a long core reset: forwarding, ring registers and immediate answers
        @(negedge clk);
        rst_n = 1'b0;
        ring_cycles(4);
        expect_read(ADDR_SCRATCH, 32'h5555_aaaa, 3'd0);
        expect_read(ADDR_STATUS, 32'h0, 3'd1);
        expect_write(ADDR_CTRL, 32'h1, 3'd1);
        send_frame(8'd5, 1'b1, 4'd0, ADDR_SCRATCH, 32'h77);
        receive_beats(2);
        if (rx_queue[0] !== {1'b1, header(8'd4, 1'b1, 4'd0, ADDR_SCRATCH)} || rx_queue[1] !== {1'b0, 32'h77})
          fail("forwarding during a core reset");
        rx_queue.delete();
        if (!core_rst)
          fail("core not held in reset");
        @(negedge clk);
        rst_n = 1'b1;
        // a command in the first ring cycle after the core reset ends
        @(posedge ring_clk);
        transact(1'b1, ADDR_CTRL, 32'h1, status, value);
        core_cycles(4);
        if (!((status == 3'd0 && start_count == 2) || (status == 3'd1 && start_count == 1)))
          fail($sformatf("first command after the core reset: status %0d, %0d starts", status, start_count));
        expect_read(ADDR_SCRATCH, 32'h5555_aaaa, 3'd0);
        expect_read(ADDR_START_PC, 32'h21, 3'd0);
        expect_read(ADDR_PROG_ADDR, 32'h9, 3'd0);
        // the staged word survives, so three more complete the row
        expect_write(ADDR_CTRL, 32'h2, 3'd0);
        core_cycles(10);
        expect_write(ADDR_PROG_DATA, 32'h1, 3'd0);
        expect_write(ADDR_PROG_DATA, 32'h2, 3'd0);
        expect_write(ADDR_PROG_DATA, 32'h3, 3'd0);
        if (program_image[9] !== {32'h3, 32'h2, 32'h1, 32'h99})
          fail("row staged across a core reset");
        // a core reset in mid-traffic
        for (int n = 0; n < 10; n++) begin
          send_frame(8'd1, 1'b0, 4'd0, ADDR_CYCLES, 32'd0);
          send_frame(8'd2, 1'b0, 4'd0, ADDR_CYCLES, 32'd0);
        end
        ring_cycles(15);
        pulse_core_reset(30);
        receive_beats(40);
        for (int n = 0; n < 20; n++) begin
          logic [32:0] head;
          logic [32:0] body;
          head = rx_queue.pop_front();
          body = rx_queue.pop_front();
          if (n % 2 == 1) begin
            if (head !== {1'b1, header(8'd1, 1'b0, 4'd0, ADDR_CYCLES)})
              fail($sformatf("forwarded frame %0d: %h", n, head));
          end else if (head[22:20] == 3'd0) begin
            if (body[31:0] !== {16'd0, cycles})
              fail($sformatf("read %0d during the reset traffic: %h %h", n, head, body));
          end else if (head[22:20] != 3'd1 || body[31:0] !== 32'd0) begin
            fail($sformatf("answer %0d in the reset traffic: %h %h", n, head, body));
          end
        end
      end

      "short_reset": begin
        // five-cycle core resets at every phase of a pending command
        int executed;
        int reset_one;
        int done_zero;
        halt_sequencer();
        for (int offset = 0; offset < 48; offset++) begin
          int effects_before;
          expect_write(ADDR_CTRL, 32'h2, 3'd0);
          core_cycles(10);
          effects_before = core_effects();
          send_frame(8'd1, 1'b1, 4'd0, ADDR_CTRL, 32'h1);
          wait (dut.u_ring_node.state == 3'd3);
          repeat (offset) @(posedge clk);
          pulse_core_reset(5);
          receive_beats(2);
          if (rx_queue.size() >= 2) begin
            logic [32:0] head;
            head   = rx_queue.pop_front();
            void'(rx_queue.pop_front());
            status = head[22:20];
          end
          wait (!core_rst);
          core_cycles(200);
          executed = core_effects() - effects_before;
          if (executed > 1)
            fail($sformatf("offset %0d: command executed %0d times", offset, executed));
          if (status == 3'd0 && executed != 1)
            fail($sformatf("offset %0d: done but executed %0d times", offset, executed));
          if (status != 3'd0 && status != 3'd1)
            fail($sformatf("offset %0d: status %0d", offset, status));
          if (status == 3'd1)
            reset_one++;
          else
            done_zero++;
          if (seq_running)
            halt_sequencer();
        end
        $display("short resets: %0d answered done, %0d answered in reset", done_zero, reset_one);
        if (reset_one == 0)
          fail("no short reset met a pending command");
        // nothing invented afterwards
        begin
          int effects_before;
          effects_before = core_effects();
          ring_cycles(50);
          if (core_effects() != effects_before)
            fail("command invented after the resets");
        end
      end

      "test_mode": begin
        // synchronizers bypassed: the core follows rst_n at once
        test_mode = 1'b1;
        @(negedge clk);
        rst_n = 1'b0;
        #0.1;
        if (!core_rst || !both_rst)
          fail("test_mode: core_rst does not follow rst_n");
        @(negedge clk);
        rst_n = 1'b1;
        #0.1;
        if (core_rst)
          fail("test_mode: core held in reset");
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_cycles(2);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_cycles(12);
        expect_read(ADDR_ID, 32'h5650_0001, 3'd0);
        expect_read(ADDR_CYCLES, {16'd0, cycles}, 3'd0);
        test_mode = 1'b0;
      end

      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    ring_cycles(10);
    if (rx_queue.size() != 0)
      fail($sformatf("%0d ring beats left over", rx_queue.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
