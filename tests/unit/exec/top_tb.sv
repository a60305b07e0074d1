module top_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CTRL       = 16'h0001;
  localparam logic [15:0] REG_STATUS     = 16'h0002;
  localparam logic [15:0] REG_START_PC   = 16'h0003;
  localparam logic [15:0] REG_PROG_ADDR  = 16'h0004;
  localparam logic [15:0] REG_PROG_DATA  = 16'h0005;
  localparam logic [15:0] REG_TABLE_ADDR = 16'h0006;
  localparam logic [15:0] REG_TABLE_DATA = 16'h0007;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [31:0]  ring_out_data;
  logic         ring_out_ready = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [10:0]  scan_in = '0;
  logic [10:0]  scan_out;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  vpu dut (.*);

  always #455 clk = ~clk;
  always #5000 ring_clk = ~ring_clk;

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors < 30)
      $display("FAIL %s (%0t)", text, $time);
  endtask

  // case files
  logic [31:0]  info [8];
  logic [127:0] rows [$];
  logic [263:0] table_rows [$];
  logic [128:0] in_beats [$];
  logic [128:0] out_beats [$];
  logic [47:0]  checks [$];

  task automatic read_hex(string path, int bits, output logic [263:0] values [$]);
    int file;
    string line;
    logic [263:0] value;
    values.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      if ((line.len() < 2) || (line.substr(0, 1) == "//"))
        continue;
      void'($sscanf(line, "%h", value));
      values.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic load_case(string folder);
    logic [263:0] values [$];
    read_hex({folder, "/info.hex"}, 32, values);
    foreach (info[i])
      info[i] = values[i][31:0];
    read_hex({folder, "/prog.hex"}, 128, values);
    foreach (values[i])
      rows.push_back(values[i][127:0]);
    read_hex({folder, "/table.hex"}, 264, values);
    foreach (values[i])
      table_rows.push_back(values[i]);
    read_hex({folder, "/in.hex"}, 129, values);
    foreach (values[i])
      in_beats.push_back(values[i][128:0]);
    read_hex({folder, "/out.hex"}, 129, values);
    foreach (values[i])
      out_beats.push_back(values[i][128:0]);
    read_hex({folder, "/regs.hex"}, 48, values);
    foreach (values[i])
      checks.push_back(values[i][47:0]);
  endtask

  // ring host: one frame at a time to the first node
  logic [31:0] answers [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid && ring_out_ready)
      answers.push_back(ring_out_data);
  end

  task automatic ring_beat(logic sof, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_sof = sof;
    ring_in_data = data;
    do
      @(posedge ring_clk);
    while (!ring_in_ready);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] data, output logic [2:0] status, output logic [31:0] value);
    int waited;
    answers.delete();
    ring_beat(1'b1, {8'd1, write, 3'd0, 4'd0, address});
    ring_beat(1'b0, data);
    waited = 0;
    while ((answers.size() < 2) && (waited < 4000)) begin
      @(posedge ring_clk);
      waited++;
    end
    if (answers.size() < 2) begin
      fail($sformatf("no ring answer for %h", address));
      status = 3'd7;
      value = '0;
      return;
    end
    status = answers[0][22:20];
    value = answers[1];
    if (answers[0][31:24] != 8'd0)
      fail("answer hop count not zero");
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    logic [2:0] status;
    logic [31:0] value;
    ring_access(1'b1, address, data, status, value);
    if (status != 3'd0)
      fail($sformatf("write %h status %0d", address, status));
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] value);
    logic [2:0] status;
    ring_access(1'b0, address, '0, status, value);
    if (status != 3'd0)
      fail($sformatf("read %h status %0d", address, status));
  endtask

  // stream source with gaps
  int sent = 0;
  bit streaming = 1'b0;

  initial begin
    wait (streaming);
    while (sent < in_beats.size()) begin
      @(negedge clk);
      if ($urandom % 8 == 0) begin
        s_axis_tvalid = 1'b0;
        continue;
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = in_beats[sent][127:0];
      s_axis_tlast = in_beats[sent][128];
      @(posedge clk);
      if (s_axis_tready)
        sent++;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  end

  // stream sink with back-pressure
  int received = 0;

  always @(negedge clk)
    m_axis_tready <= ($urandom % 5 != 0);

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (received >= out_beats.size())
        fail($sformatf("extra output beat %0d", received));
      else if ({m_axis_tlast, m_axis_tdata} != out_beats[received])
        fail($sformatf("beat %0d: got %0d %h want %0d %h", received, m_axis_tlast, m_axis_tdata,
                       out_beats[received][128], out_beats[received][127:0]));
      received++;
    end
  end

  // core cycles spent by the program
  longint core_cycles = 0;
  bit counting = 1'b0;

  always @(posedge clk)
    if (counting)
      core_cycles++;

  initial begin
    string folder;
    logic [31:0] value;
    int polls;

    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL top_tb: no +case=FOLDER");
      $finish;
    end
    load_case(folder);

    // both domains come out of reset together
    repeat (10) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    ring_read(REG_ID, value);
    if (value != 32'h5650_0001)
      fail($sformatf("ID %h", value));

    // program and table over the ring
    ring_write(REG_PROG_ADDR, 32'd0);
    foreach (rows[r])
      for (int k = 0; k < 4; k++)
        ring_write(REG_PROG_DATA, rows[r][32*k +: 32]);
    foreach (table_rows[r]) begin
      ring_write(REG_TABLE_ADDR, 32'(table_rows[r][263:256]));
      for (int k = 0; k < 8; k++)
        ring_write(REG_TABLE_DATA, table_rows[r][32*k +: 32]);
    end
    ring_write(REG_START_PC, info[5]);

    streaming = 1'b1;
    counting = 1'b1;
    ring_write(REG_CTRL, 32'h1);

    // run until halted and drained
    polls = 0;
    do begin
      repeat (200) @(posedge clk);
      ring_read(REG_STATUS, value);
      polls++;
    end while (((value[1] == 1'b0) || (received < out_beats.size())) && (core_cycles < longint'(info[6])));
    counting = 1'b0;
    if (core_cycles >= longint'(info[6]))
      fail($sformatf("timeout: %0d beats in of %0d, %0d out of %0d", sent, in_beats.size(), received, out_beats.size()));
    repeat (50) @(posedge clk);
    if (received != out_beats.size())
      fail($sformatf("%0d output beats, want %0d", received, out_beats.size()));

    foreach (checks[i]) begin
      ring_read(checks[i][47:32], value);
      if (value != checks[i][31:0])
        fail($sformatf("register %h: got %h want %h", checks[i][47:32], value, checks[i][31:0]));
      if (checks[i][47:32] == 16'h0010)
        $display("CYCLES %0d", value);
    end

    $display("top_tb %s: %0d beats in, %0d out, %0d registers, %0d core cycles, %0d errors",
             folder, sent, received, checks.size(), core_cycles, errors);
    if (errors == 0)
      $display("PASS top_tb");
    else
      $display("FAIL top_tb");
    $finish;
  end

endmodule
