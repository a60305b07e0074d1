module slice_tb;

  import vpu_pkg::*;
  import slice_model_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic [3:0] mbist_fail;
  logic bank_x_en = 1'b0;
  logic [1:0] bank_x_sel = '0;
  logic [7:0] bank_x_addr = '0;
  logic bank_y_en = 1'b0;
  logic [1:0] bank_y_sel = '0;
  logic [7:0] bank_y_addr = '0;
  logic bank_z_en = 1'b0;
  logic [1:0] bank_z_sel = '0;
  logic [7:0] bank_z_addr = '0;
  logic [63:0] bank_z_data = '0;
  logic [63:0] rd_x_data;
  logic [63:0] rd_y_data;
  logic [63:0] lane_x = '0;
  logic [63:0] lane_y = '0;
  logic [1:0] ctl_valid = '0;
  logic [3:0] ctl_op = '0;
  logic [3:0] ctl_pre_x = '0;
  logic [3:0] ctl_pre_y = '0;
  logic [4:0] ctl_shift_r = '0;
  logic [4:0] ctl_shift_l = '0;
  logic [1:0] ctl_ztype = '0;
  logic [11:0] ctl_index = '0;
  logic [63:0] res_data;
  logic [17:0] red_re;
  logic [17:0] red_im;
  logic [11:0] red_index;
  logic red_valid;
  logic strm_en = 1'b0;
  logic strm_we = 1'b0;
  logic [1:0] strm_sel = '0;
  logic [7:0] strm_addr = '0;
  logic [63:0] strm_wdata = '0;
  logic [63:0] strm_rdata;

  vpu_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_start(mbist_start),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .bank_x_en  (bank_x_en),
    .bank_x_sel (bank_x_sel),
    .bank_x_addr(bank_x_addr),
    .bank_y_en  (bank_y_en),
    .bank_y_sel (bank_y_sel),
    .bank_y_addr(bank_y_addr),
    .bank_z_en  (bank_z_en),
    .bank_z_sel (bank_z_sel),
    .bank_z_addr(bank_z_addr),
    .bank_z_data(bank_z_data),
    .rd_x_data  (rd_x_data),
    .rd_y_data  (rd_y_data),
    .lane_x     (lane_x),
    .lane_y     (lane_y),
    .ctl_valid  (ctl_valid),
    .ctl_op     (ctl_op),
    .ctl_pre_x  (ctl_pre_x),
    .ctl_pre_y  (ctl_pre_y),
    .ctl_shift_r(ctl_shift_r),
    .ctl_shift_l(ctl_shift_l),
    .ctl_ztype  (ctl_ztype),
    .ctl_index  (ctl_index),
    .res_data   (res_data),
    .red_re     (red_re),
    .red_im     (red_im),
    .red_index  (red_index),
    .red_valid  (red_valid),
    .strm_en    (strm_en),
    .strm_we    (strm_we),
    .strm_sel   (strm_sel),
    .strm_addr  (strm_addr),
    .strm_wdata (strm_wdata),
    .strm_rdata (strm_rdata)
  );

  always #1 clk = ~clk;

  int edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // the bench stands for the top: whatever it drives after edge N, the slice registers at edge N+1
  typedef struct {
    logic en;
    logic we;
    logic [1:0] sel;
    logic [7:0] addr;
    logic [63:0] data;
  } access_t;

  typedef struct {
    logic [63:0] x;
    logic [63:0] y;
    logic [1:0] valid;
    logic [3:0] op;
    logic [3:0] pre_x;
    logic [3:0] pre_y;
    logic [4:0] shift_r;
    logic [4:0] shift_l;
    logic [1:0] ztype;
    logic [11:0] index;
  } lanes_t;

  access_t idle_access = '{1'b0, 1'b0, 2'd0, 8'd0, 64'd0};

  // plans by drive edge, filled ahead by the test phases and by the trip pipeline
  access_t x_plan [int];
  access_t y_plan [int];
  access_t z_plan [int];
  access_t strm_plan [int];
  lanes_t lane_plan [int];
  logic bist_plan [int];

  // bank contents, updated when a write is driven; writes and reads are driven in capture order
  logic [63:0] shadow [4][256];

  // expected outputs by the edge that registers them
  logic [63:0] rd_x_expect [int];
  logic [63:0] rd_y_expect [int];
  logic [63:0] strm_expect [int];
  logic [63:0] res_expect [int];
  partial_t red_expect [int];

  // outputs hold between reads
  logic [63:0] rd_x_now = '0;
  logic [63:0] rd_y_now = '0;
  logic [63:0] strm_now = '0;

  int errors = 0;
  int checks = 0;
  int read_checks = 0;
  int result_checks = 0;
  int partial_checks = 0;

  // around a reset the bench stops checking, expects no outputs from its requests, and keeps no writes
  logic checking = 1'b0;
  logic drop_results = 1'b1;
  logic drop_writes = 1'b1;

  task automatic error(string text);
    errors++;
    if (errors <= 20)
      $display("edge %0d: %s", edge_count, text);
  endtask

  // checks of the outputs registered at the current edge
  task automatic check_outputs();
    partial_t partial;
    if (rd_x_expect.exists(edge_count)) begin
      rd_x_now = rd_x_expect[edge_count];
      rd_x_expect.delete(edge_count);
      read_checks++;
    end
    if (rd_y_expect.exists(edge_count)) begin
      rd_y_now = rd_y_expect[edge_count];
      rd_y_expect.delete(edge_count);
      read_checks++;
    end
    if (strm_expect.exists(edge_count)) begin
      strm_now = strm_expect[edge_count];
      strm_expect.delete(edge_count);
      read_checks++;
    end
    if (!checking)
      return;
    checks++;
    if (rd_x_data !== rd_x_now)
      error($sformatf("rd_x_data %h, expected %h", rd_x_data, rd_x_now));
    if (rd_y_data !== rd_y_now)
      error($sformatf("rd_y_data %h, expected %h", rd_y_data, rd_y_now));
    if (strm_rdata !== strm_now)
      error($sformatf("strm_rdata %h, expected %h", strm_rdata, strm_now));
    if (res_expect.exists(edge_count)) begin
      result_checks++;
      if (res_data !== res_expect[edge_count])
        error($sformatf("res_data %h, expected %h", res_data, res_expect[edge_count]));
      res_expect.delete(edge_count);
    end else if (res_data !== '0) begin
      error($sformatf("res_data %h with no result due", res_data));
    end
    partial = '{1'b0, 18'd0, 18'd0, 12'd0};
    if (red_expect.exists(edge_count)) begin
      partial = red_expect[edge_count];
      red_expect.delete(edge_count);
      partial_checks++;
    end
    if (red_valid !== partial.valid || red_re !== partial.re || red_im !== partial.im || red_index !== partial.index)
      error($sformatf("partial %b %h %h %h, expected %b %h %h %h", red_valid, red_re, red_im, red_index,
                      partial.valid, partial.re, partial.im, partial.index));
    if (scan_out !== 2'b00)
      error("scan_out is not low");
  endtask

  // drive the plans of the current edge; reads take the shadow before the writes of the edge
  task automatic drive_plans();
    access_t access;
    lanes_t lanes;
    partial_t partial;
    logic [31:0] word0;
    logic [31:0] word1;

    access = x_plan.exists(edge_count) ? x_plan[edge_count] : idle_access;
    x_plan.delete(edge_count);
    bank_x_en = access.en;
    bank_x_sel = access.sel;
    bank_x_addr = access.addr;
    if (access.en && !drop_results)
      rd_x_expect[edge_count + 3] = shadow[access.sel][access.addr];

    access = y_plan.exists(edge_count) ? y_plan[edge_count] : idle_access;
    y_plan.delete(edge_count);
    bank_y_en = access.en;
    bank_y_sel = access.sel;
    bank_y_addr = access.addr;
    if (access.en && !drop_results)
      rd_y_expect[edge_count + 3] = shadow[access.sel][access.addr];

    access = strm_plan.exists(edge_count) ? strm_plan[edge_count] : idle_access;
    strm_plan.delete(edge_count);
    strm_en = access.en;
    strm_we = access.we;
    strm_sel = access.sel;
    strm_addr = access.addr;
    strm_wdata = access.data;
    if (access.en && !access.we && !drop_results)
      strm_expect[edge_count + 3] = shadow[access.sel][access.addr];
    if (access.en && access.we && !drop_writes)
      shadow[access.sel][access.addr] = access.data;

    access = z_plan.exists(edge_count) ? z_plan[edge_count] : idle_access;
    z_plan.delete(edge_count);
    bank_z_en = access.en;
    bank_z_sel = access.sel;
    bank_z_addr = access.addr;
    bank_z_data = access.data;
    if (access.en && !drop_writes)
      shadow[access.sel][access.addr] = access.data;

    if (lane_plan.exists(edge_count)) begin
      lanes = lane_plan[edge_count];
      lane_plan.delete(edge_count);
    end else begin
      lanes = '{64'd0, 64'd0, 2'b00, 4'd0, 4'd0, 4'd0, 5'd0, 5'd0, 2'd0, 12'd0};
      lanes.x = {$urandom, $urandom};
      lanes.y = {$urandom, $urandom};
      lanes.op = 4'($urandom);
    end
    lane_x = lanes.x;
    lane_y = lanes.y;
    ctl_valid = lanes.valid;
    ctl_op = lanes.op;
    ctl_pre_x = lanes.pre_x;
    ctl_pre_y = lanes.pre_y;
    ctl_shift_r = lanes.shift_r;
    ctl_shift_l = lanes.shift_l;
    ctl_ztype = lanes.ztype;
    ctl_index = lanes.index;
    if (!drop_results) begin
      word0 = lane_result(lanes.valid[0], lanes.op, lanes.x[31:0], lanes.y[31:0], lanes.pre_x, lanes.pre_y,
                          lanes.shift_l, lanes.shift_r, lanes.ztype);
      word1 = lane_result(lanes.valid[1], lanes.op, lanes.x[63:32], lanes.y[63:32], lanes.pre_x, lanes.pre_y,
                          lanes.shift_l, lanes.shift_r, lanes.ztype);
      if ({word1, word0} != '0)
        res_expect[edge_count + 5] = {word1, word0};
      partial = reduction(lanes.valid, lanes.op, lanes.x, lanes.pre_x, lanes.index);
      if (partial.valid)
        red_expect[edge_count + 3] = partial;
    end

    mbist_start = bist_plan.exists(edge_count) ? bist_plan[edge_count] : 1'b0;
    bist_plan.delete(edge_count);
  endtask

  // trip pipeline: read words become lane operands one edge later, results become z writes one edge later
  int trip_read [int];
  int trip_result [int];
  lanes_t trip_control [int];
  access_t trip_write [int];

  task automatic advance_trip();
    lanes_t lanes;
    access_t write;
    if (trip_read.exists(edge_count)) begin
      lanes = trip_control[trip_read[edge_count]];
      lanes.x = rd_x_data;
      lanes.y = rd_y_data;
      lane_plan[edge_count + 1] = lanes;
      trip_result[edge_count + 6] = trip_read[edge_count];
      trip_read.delete(edge_count);
    end
    if (trip_result.exists(edge_count)) begin
      write = trip_write[trip_result[edge_count]];
      write.data = res_data;
      z_plan[edge_count + 1] = write;
      trip_result.delete(edge_count);
    end
  endtask

  task automatic cycle();
    @(negedge clk);
    check_outputs();
    advance_trip();
    drive_plans();
  endtask

  // random operands of a lane pair and fields, with rescale only for 8-bit types
  function automatic lanes_t random_lanes();
    lanes_t lanes;
    logic [1:0] xtype;
    logic [1:0] ytype;
    xtype = 2'($urandom);
    ytype = 2'($urandom);
    for (int l = 0; l < 2; l++) begin
      lanes.x[32*l +: 32] = random_element(xtype);
      lanes.y[32*l +: 32] = random_element(ytype);
    end
    lanes.valid = 2'($urandom_range(3, 0));
    if ($urandom_range(3, 0) != 0)
      lanes.valid = 2'b11;
    lanes.op = ($urandom_range(3, 0) == 0) ? OP_MUL : 4'($urandom_range(9, 0));
    lanes.pre_x = 4'($urandom);
    lanes.pre_y = 4'($urandom);
    if (xtype[0])
      lanes.pre_x[PRE_RESCALE] = 1'b0;
    if (ytype[0])
      lanes.pre_y[PRE_RESCALE] = 1'b0;
    lanes.shift_r = ($urandom_range(1, 0) == 1) ? 5'($urandom_range(18, 0)) : 5'($urandom);
    lanes.shift_l = 5'($urandom_range(16, 0));
    lanes.ztype = 2'($urandom);
    lanes.index = {$urandom_range(510, 0), 3'($urandom_range(3, 0)) << 1};
    return lanes;
  endfunction

  function automatic logic [31:0] random_element(logic [1:0] kind);
    logic [31:0] element;
    bit narrow;
    narrow = !kind[0];
    for (int p = 0; p < 2; p++) begin
      case ($urandom_range(5, 0))
        0: element[16*p +: 16] = narrow ? 16'hff80 : 16'h8000;
        1: element[16*p +: 16] = narrow ? 16'h007f : 16'h7fff;
        default: element[16*p +: 16] = narrow ? 16'(signed'(8'($urandom))) : 16'($urandom);
      endcase
    end
    if (!kind[1])
      element[31:16] = '0;
    return element;
  endfunction

  // one random cycle of bank traffic: the four roles take distinct banks
  task automatic random_banks(int at);
    int order [4];
    access_t access;
    order = '{0, 1, 2, 3};
    order.shuffle();
    access = '{1'($urandom), 1'b0, 2'(order[0]), 8'($urandom), 64'd0};
    if (access.en)
      x_plan[at] = access;
    access = '{1'($urandom), 1'b0, 2'(order[1]), 8'($urandom), 64'd0};
    if (access.en)
      y_plan[at] = access;
    access = '{1'($urandom), 1'b1, 2'(order[2]), 8'($urandom), {$urandom, $urandom}};
    if (access.en)
      z_plan[at] = access;
    access = '{1'($urandom), 1'($urandom), 2'(order[3]), 8'($urandom), {$urandom, $urandom}};
    if (access.en)
      strm_plan[at] = access;
  endtask

  // the slice registers rst_n once, so it resets one edge after the port. Writes driven in the cycle in
  // which the port falls still land; whatever is driven in the cycle in which it rises is dropped.
  task automatic pulse_reset(int low_cycles, bit traffic);
    @(negedge clk);
    check_outputs();
    rst_n = 1'b0;
    clear_expectations();
    drop_results = 1'b1;
    if (traffic)
      random_cycle(edge_count);
    drive_plans();
    checking = 1'b0;
    drop_writes = 1'b1;
    for (int n = 1; n < low_cycles; n++) begin
      if (traffic)
        random_cycle(edge_count + 1);
      cycle();
    end
    @(negedge clk);
    rst_n = 1'b1;
    if (traffic)
      random_cycle(edge_count);
    drive_plans();

    // every output now holds its reset value, and requests of this cycle are taken
    @(negedge clk);
    clear_expectations();
    checking = 1'b1;
    drop_results = 1'b0;
    drop_writes = 1'b0;
    expect_idle_outputs("after reset");
    check_outputs();
  endtask

  task automatic random_cycle(int at);
    random_banks(at);
    lane_plan[at] = random_lanes();
  endtask

  task automatic expect_idle_outputs(string when);
    if (rd_x_data !== '0 || rd_y_data !== '0 || strm_rdata !== '0 || res_data !== '0 || red_valid !== 1'b0 ||
        red_re !== '0 || red_im !== '0 || red_index !== '0 || mbist_done !== 1'b0 || mbist_fail !== '0)
      error($sformatf("outputs not at their reset values %s", when));
  endtask

  // expectations of a reset are dropped, and the outputs hold their reset values
  task automatic clear_expectations();
    x_plan.delete();
    y_plan.delete();
    z_plan.delete();
    strm_plan.delete();
    lane_plan.delete();
    rd_x_expect.delete();
    rd_y_expect.delete();
    strm_expect.delete();
    res_expect.delete();
    red_expect.delete();
    trip_read.delete();
    trip_result.delete();
    rd_x_now = '0;
    rd_y_now = '0;
    strm_now = '0;
  endtask

  int bist_latency;

  task automatic run_bist(logic [3:0] expect_fail);
    int start_edge;
    @(negedge clk);
    start_edge = edge_count;
    bist_plan[edge_count + 1] = 1'b1;
    bist_latency = 0;
    while (!mbist_done) begin
      cycle();
      if (edge_count - start_edge > 3000) begin
        error("mbist_done did not rise");
        return;
      end
    end
    bist_latency = edge_count - start_edge - 1;
    if (mbist_fail !== expect_fail)
      error($sformatf("mbist_fail %b, expected %b", mbist_fail, expect_fail));
    repeat (20)
      cycle();
    if (!mbist_done || mbist_fail !== expect_fail)
      error("bist results did not hold");
  endtask

  initial begin
    string test;
    int traffic;
    int stuck_bank;
    logic [3:0] expect_fail;
    int trip_start;
    access_t access;
    lanes_t lanes;

    if (!$value$plusargs("test=%s", test))
      test = "all";
    if (!$value$plusargs("traffic=%d", traffic))
      traffic = 20000;
    if (!$value$plusargs("stuck_bank=%d", stuck_bank))
      stuck_bank = -1;
    expect_fail = (stuck_bank >= 0) ? 4'(1 << stuck_bank) : 4'b0000;

    // reset, and the outputs after it
    repeat (4)
      cycle();
    rst_n = 1'b1;
    cycle();
    @(negedge clk);
    checking = 1'b1;
    drop_results = 1'b0;
    drop_writes = 1'b0;
    expect_idle_outputs("after reset");
    check_outputs();
    drive_plans();

    if (test == "bist") begin
      // memories are tested in place, then work again for the instruction and stream ports
      run_bist(expect_fail);
      $display("slice_tb: bist done %0d edges after the start pin edge, fail %b", bist_latency, mbist_fail);
      if (bist_latency != 2563)
        error($sformatf("bist took %0d edges, expected 2563", bist_latency));
      for (int b = 0; b < 4; b++) begin
        access = '{1'b1, 1'b1, 2'(b), 8'(17 * b), {$urandom, $urandom}};
        strm_plan[edge_count + 1] = access;
        cycle();
      end
      for (int b = 0; b < 4; b++) begin
        access = '{1'b1, 1'b0, 2'(b), 8'(17 * b), 64'd0};
        x_plan[edge_count + 1] = access;
        cycle();
      end

      // a reset in mid-run releases the banks and clears the results; the first request after it is served
      bist_plan[edge_count + 1] = 1'b1;
      repeat (1000)
        cycle();
      pulse_reset(2, 1'b0);
      access = '{1'b1, 1'b1, 2'd1, 8'd99, 64'h0123_4567_89ab_cdef};
      strm_plan[edge_count] = access;
      drive_plans();
      access = '{1'b1, 1'b0, 2'd1, 8'd99, 64'd0};
      y_plan[edge_count + 1] = access;
      repeat (6)
        cycle();
      if (expect_fail == '0) begin
        run_bist(4'b0000);
      end
    end else begin
      // fill every bank through the stream port
      for (int b = 0; b < 4; b++) begin
        for (int a = 0; a < 256; a++) begin
          access = '{1'b1, 1'b1, 2'(b), 8'(a), {$urandom, $urandom}};
          strm_plan[edge_count + 1] = access;
          cycle();
        end
      end

      // random bank roles and lane operations in every cycle
      for (int n = 0; n < traffic; n++) begin
        random_cycle(edge_count + 1);
        cycle();
      end
      repeat (8)
        cycle();

      // operand trip: 64 groups issued back to back, x, y and z in three banks and the stream port on the fourth
      trip_start = edge_count + 1;
      for (int g = 0; g < 64; g++) begin
        // bank words hold 16-bit parts, so rescale stays off
        lanes = random_lanes();
        lanes.valid = 2'b11;
        lanes.pre_x[PRE_RESCALE] = 1'b0;
        lanes.pre_y[PRE_RESCALE] = 1'b0;
        trip_control[g] = lanes;
        access = '{1'b1, 1'b0, 2'd0, 8'(g), 64'd0};
        x_plan[trip_start + g] = access;
        access = '{1'b1, 1'b0, 2'd1, 8'(g), 64'd0};
        y_plan[trip_start + g] = access;
        access = '{1'b1, 1'b0, 2'd3, 8'($urandom), 64'd0};
        strm_plan[trip_start + g] = access;
        trip_read[trip_start + g + 3] = g;
        trip_write[g] = '{1'b1, 1'b1, 2'd2, 8'(100 + g), 64'd0};
      end
      repeat (64 + 14)
        cycle();

      // the z words hold the lane results of the x and y words
      for (int g = 0; g < 64; g++) begin
        lanes = trip_control[g];
        lanes.x = shadow[0][g];
        lanes.y = shadow[1][g];
        access.data[31:0] = lane_result(1'b1, lanes.op, lanes.x[31:0], lanes.y[31:0], lanes.pre_x, lanes.pre_y,
                                        lanes.shift_l, lanes.shift_r, lanes.ztype);
        access.data[63:32] = lane_result(1'b1, lanes.op, lanes.x[63:32], lanes.y[63:32], lanes.pre_x, lanes.pre_y,
                                         lanes.shift_l, lanes.shift_r, lanes.ztype);
        if (shadow[2][100 + g] !== access.data)
          error($sformatf("trip group %0d wrote %h, expected %h", g, shadow[2][100 + g], access.data));
        strm_plan[edge_count + 1] = '{1'b1, 1'b0, 2'd2, 8'(100 + g), 64'd0};
        cycle();
      end
      repeat (4)
        cycle();

      // a z write lands at edge 12: a read taken by the SRAM one edge earlier returns the old word,
      // one edge later the new word
      for (int n = 0; n < 16; n++) begin
        access = '{1'b1, 1'b0, 2'(n), 8'(200 + n), 64'd0};
        x_plan[edge_count + 1] = access;
        access = '{1'b1, 1'b1, 2'(n), 8'(200 + n), {$urandom, $urandom}};
        z_plan[edge_count + 2] = access;
        access = '{1'b1, 1'b0, 2'(n), 8'(200 + n), 64'd0};
        y_plan[edge_count + 3] = access;
        cycle();
        cycle();
        cycle();
      end
      repeat (4)
        cycle();

      // reset in mid-traffic, then requests in the first cycle after it
      for (int n = 0; n < 20; n++) begin
        random_cycle(edge_count + 1);
        cycle();
      end
      pulse_reset(3, 1'b1);
      access = '{1'b1, 1'b0, 2'd2, 8'd120, 64'd0};
      x_plan[edge_count] = access;
      lanes = random_lanes();
      lanes.valid = 2'b11;
      lanes.op = OP_MUL;
      lane_plan[edge_count] = lanes;
      drive_plans();
      repeat (8)
        cycle();
      if (read_checks == 0 || result_checks == 0)
        error("nothing was checked");
    end

    repeat (4)
      cycle();
    $display("slice_tb: %0d cycles checked, %0d read words, %0d results, %0d partials, %0d errors", checks,
             read_checks, result_checks, partial_checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("slice_tb: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
