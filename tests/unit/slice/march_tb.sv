module march_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;

  always #1 clk = ~clk;

  // fault settings of the six memories: four of the slice, then 128 and 256 bits
  int fault_kind [6] = '{0, 0, 0, 0, 0, 0};
  int fault_victim [6] = '{0, 0, 0, 0, 0, 0};
  int fault_aggressor [6] = '{0, 0, 0, 0, 0, 0};
  int fault_position [6] = '{0, 0, 0, 0, 0, 0};

  // the slice's engine, four 64-bit memories
  logic slice_busy;
  logic slice_done;
  logic [3:0] slice_fail;
  logic slice_ce;
  logic slice_we;
  logic [7:0] slice_addr;
  logic [63:0] slice_wdata;
  logic [3:0][63:0] slice_rdata;

  vpu_march #(
    .WIDTH(64),
    .COUNT(4)
  ) u_slice (
    .clk      (clk),
    .rst      (rst),
    .start    (start),
    .busy     (slice_busy),
    .done     (slice_done),
    .fail     (slice_fail),
    .mem_ce   (slice_ce),
    .mem_we   (slice_we),
    .mem_addr (slice_addr),
    .mem_wdata(slice_wdata),
    .mem_rdata(slice_rdata)
  );

  for (genvar m = 0; m < 4; m++) begin : slice_memory
    march_memory #(
      .WIDTH(64)
    ) u_memory (
      .clk      (clk),
      .ce       (slice_ce),
      .we       (slice_we),
      .addr     (slice_addr),
      .wdata    (slice_wdata),
      .rdata    (slice_rdata[m]),
      .kind     (fault_kind[m]),
      .victim   (fault_victim[m]),
      .aggressor(fault_aggressor[m]),
      .position (fault_position[m])
    );
  end

  // the top's engines, one 128-bit and one 256-bit memory
  logic wide_busy;
  logic wide_done;
  logic wide_fail;
  logic wide_ce;
  logic wide_we;
  logic [7:0] wide_addr;
  logic [127:0] wide_wdata;
  logic [127:0] wide_rdata;

  vpu_march #(
    .WIDTH(128),
    .COUNT(1)
  ) u_wide (
    .clk      (clk),
    .rst      (rst),
    .start    (start),
    .busy     (wide_busy),
    .done     (wide_done),
    .fail     (wide_fail),
    .mem_ce   (wide_ce),
    .mem_we   (wide_we),
    .mem_addr (wide_addr),
    .mem_wdata(wide_wdata),
    .mem_rdata(wide_rdata)
  );

  march_memory #(
    .WIDTH(128)
  ) u_wide_memory (
    .clk      (clk),
    .ce       (wide_ce),
    .we       (wide_we),
    .addr     (wide_addr),
    .wdata    (wide_wdata),
    .rdata    (wide_rdata),
    .kind     (fault_kind[4]),
    .victim   (fault_victim[4]),
    .aggressor(fault_aggressor[4]),
    .position (fault_position[4])
  );

  logic table_busy;
  logic table_done;
  logic table_fail;
  logic table_ce;
  logic table_we;
  logic [7:0] table_addr;
  logic [255:0] table_wdata;
  logic [255:0] table_rdata;

  vpu_march #(
    .WIDTH(256),
    .COUNT(1)
  ) u_table (
    .clk      (clk),
    .rst      (rst),
    .start    (start),
    .busy     (table_busy),
    .done     (table_done),
    .fail     (table_fail),
    .mem_ce   (table_ce),
    .mem_we   (table_we),
    .mem_addr (table_addr),
    .mem_wdata(table_wdata),
    .mem_rdata(table_rdata)
  );

  march_memory #(
    .WIDTH(256)
  ) u_table_memory (
    .clk      (clk),
    .ce       (table_ce),
    .we       (table_we),
    .addr     (table_addr),
    .wdata    (table_wdata),
    .rdata    (table_rdata),
    .kind     (fault_kind[5]),
    .victim   (fault_victim[5]),
    .aggressor(fault_aggressor[5]),
    .position (fault_position[5])
  );

  // operation trace of the slice engine, checked against the sequence of March C-
  int operations = 0;
  int order_errors = 0;
  logic tracing = 1'b0;

  function automatic void expected_operation(int n, output logic write, output logic value,
                                             output logic [7:0] address);
    int element;
    int offset;
    int step;
    int row;
    // element sizes in operations: 256, 512, 512, 512, 512, 256
    if (n < 256) begin
      element = 0;
      offset = n;
    end else if (n < 2304) begin
      element = 1 + (n - 256) / 512;
      offset = (n - 256) % 512;
    end else begin
      element = 5;
      offset = n - 2304;
    end
    if (element == 0 || element == 5) begin
      row = offset;
      step = 0;
    end else begin
      row = offset / 2;
      step = offset % 2;
    end
    address = (element == 3 || element == 4) ? 8'(255 - row) : 8'(row);
    case (element)
      0: begin
        write = 1'b1;
        value = 1'b0;
      end
      1, 3: begin
        write = step == 1;
        value = step == 1;
      end
      2, 4: begin
        write = step == 1;
        value = step == 0;
      end
      default: begin
        write = 1'b0;
        value = 1'b0;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    logic write;
    logic value;
    logic [7:0] address;
    if (tracing && slice_ce) begin
      expected_operation(operations, write, value, address);
      if (slice_we !== write || slice_addr !== address || (write && slice_wdata !== {64{value}})) begin
        order_errors++;
        if (order_errors <= 5)
          $display("operation %0d: we %b addr %0d data %h, expected we %b addr %0d value %b", operations,
                   slice_we, slice_addr, slice_wdata, write, address, value);
      end
      operations++;
    end
  end

  int errors = 0;
  int runs = 0;

  task automatic fail_check(string what, logic ok);
    if (!ok) begin
      errors++;
      $display("%s", what);
    end
  endtask

  // pulse start, wait for all three, and return the edges from the start edge to done
  task automatic run(output int latency);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    latency = 1;
    while (!(slice_done && wide_done && table_done)) begin
      @(negedge clk);
      latency++;
      if (latency > 4000) begin
        errors++;
        $display("bist did not finish");
        return;
      end
    end
    runs++;
  endtask

  task automatic inject(int memory, int kind, int victim, int aggressor, int position);
    for (int m = 0; m < 6; m++) begin
      fault_kind[m] = (m == memory) ? kind : 0;
      fault_victim[m] = victim;
      fault_aggressor[m] = aggressor;
      fault_position[m] = position;
    end
  endtask

  initial begin
    int latency;
    int memory;
    int kind;
    int victim;
    int aggressor;
    int position;
    int width;

    repeat (3) @(negedge clk);
    fail_check("busy, done or fail set after reset", !slice_busy && !slice_done && slice_fail == '0 && !wide_done);
    rst = 1'b0;

    // good memories, with the operation order checked
    tracing = 1'b1;
    run(latency);
    tracing = 1'b0;
    $display("march_tb: good memories: %0d edges from start to done, %0d operations", latency, operations);
    fail_check("wrong number of operations", operations == 2560);
    fail_check("wrong operation order", order_errors == 0);
    fail_check("wrong latency", latency == 2562);
    fail_check("fail on good memories", slice_fail == '0 && !wide_fail && !table_fail);

    // done and fail hold while idle
    repeat (50) @(negedge clk);
    fail_check("done did not hold", slice_done && wide_done && table_done && !slice_busy);

    // each fault kind in every memory
    for (int n = 0; n < 48; n++) begin
      memory = n % 6;
      kind = 1 + (n / 6) % 4;
      width = (memory < 4) ? 64 : (memory == 4) ? 128 : 256;
      victim = $urandom_range(255, 0);
      aggressor = $urandom_range(255, 0);
      while (aggressor == victim)
        aggressor = $urandom_range(255, 0);
      position = $urandom_range(width - 1, 0);
      inject(memory, kind, victim, aggressor, position);
      run(latency);
      if (memory < 4)
        fail_check($sformatf("fault kind %0d in slice memory %0d: fail %b", kind, memory, slice_fail),
                   slice_fail == 4'(1 << memory) && !wide_fail && !table_fail);
      else if (memory == 4)
        fail_check($sformatf("fault kind %0d in the 128-bit memory not flagged", kind),
                   slice_fail == '0 && wide_fail && !table_fail);
      else
        fail_check($sformatf("fault kind %0d in the 256-bit memory not flagged", kind),
                   slice_fail == '0 && !wide_fail && table_fail);
    end
    inject(-1, 0, 0, 0, 0);

    // a new start clears the results and runs again from the beginning
    inject(2, 2, 17, 0, 5);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (1500) @(negedge clk);
    fail_check("fault not flagged before the restart", slice_fail == 4'b0100);
    inject(-1, 0, 0, 0, 0);
    run(latency);
    fail_check("restart kept the old fail", slice_fail == '0 && latency == 2562);

    // reset in mid-run clears busy, done and fail, and the next run completes
    inject(1, 1, 200, 0, 63);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (2400) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    fail_check("reset did not clear the engine", !slice_busy && !slice_done && slice_fail == '0 && !slice_ce);
    rst = 1'b0;
    inject(-1, 0, 0, 0, 0);
    run(latency);
    fail_check("run after reset", slice_fail == '0 && latency == 2562);

    $display("march_tb: %0d runs, %0d errors", runs, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
