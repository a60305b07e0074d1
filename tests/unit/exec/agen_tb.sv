module agen_tb;

  logic        clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        cfg_write = 1'b0;
  logic [1:0]  cfg_field = '0;
  logic [17:0] cfg_value = '0;
  logic        start = 1'b0;
  logic        step = 1'b0;
  logic        issue = 1'b0;
  logic [1:0]  words_log2 = '0;
  logic [9:0]  addr;
  logic [3:0]  slice_en;

  vpu_agen dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  // the address formula of the specification, step j counting distinct addresses
  function automatic int expected_addr(int base, int stride, int every, int gap, int wrap, int p, int j);
    int base_aligned;
    int off;
    int size;
    base_aligned = base & ~(p - 1);
    off = (j * stride + ((every != 0) ? (j / every) * gap : 0)) * p;
    size = 1024 >> wrap;
    return (base_aligned & ~(size - 1)) | ((base_aligned + off) % size);
  endfunction

  function automatic logic [3:0] expected_en(int address, int p);
    if (p == 4)
      return 4'b1111;
    if (p == 2)
      return (address & 2) ? 4'b1100 : 4'b0011;
    return 4'b0001 << (address & 3);
  endfunction

  task automatic configure(int field, int value);
    @(negedge clk);
    cfg_write = 1'b1;
    cfg_field = 2'(field);
    cfg_value = 18'(value);
    @(negedge clk);
    cfg_write = 1'b0;
  endtask

  task automatic check(string name, int got, int want);
    checks++;
    if (got != want) begin
      errors++;
      if (errors < 20)
        $display("FAIL %s: got %0d want %0d", name, got, want);
    end
  endtask

  // one run: start, then issues with repeats handled by the generator
  task automatic run(int base, int stride, int every, int gap, int repeat_count, int wrap, int log2, int issues, bit use_gaps);
    int p;
    int j;
    p = 1 << log2;
    configure(0, base);
    configure(1, stride);
    configure(2, (every << 10) | gap);
    configure(3, (wrap << 4) | repeat_count);
    for (int i = 0; i < issues; i++) begin
      if (use_gaps && ($urandom % 3 == 0)) begin
        @(negedge clk);
        start = 1'b0;
        step = 1'b0;
        issue = 1'b0;
        @(posedge clk);
        #1;
        check("idle enable", int'(slice_en), 0);
      end
      @(negedge clk);
      start = (i == 0);
      step = (i != 0);
      issue = 1'b1;
      words_log2 = 2'(log2);
      @(posedge clk);
      #1;
      j = i / (repeat_count + 1);
      check($sformatf("addr base=%0d stride=%0d every=%0d gap=%0d rep=%0d wrap=%0d p=%0d issue=%0d", base, stride, every, gap, repeat_count, wrap, p, i),
            int'(addr), expected_addr(base, stride, every, gap, wrap, p, j));
      check("enable", int'(slice_en), int'(expected_en(expected_addr(base, stride, every, gap, wrap, p, j), p)));
    end
    @(negedge clk);
    start = 1'b0;
    step = 1'b0;
    issue = 1'b0;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    core_rst = 1'b0;

    // defaults after reset: base 0, stride 1, no skip, no repeat, whole set
    @(negedge clk);
    start = 1'b1;
    issue = 1'b1;
    words_log2 = 2'd2;
    @(negedge clk);
    check("reset base", int'(addr), 0);
    start = 1'b0;
    step = 1'b1;
    @(negedge clk);
    check("reset stride", int'(addr), 4);
    step = 1'b0;
    issue = 1'b0;

    // directed cases
    run(0, 1, 0, 0, 0, 0, 2, 300, 0);
    run(5, 1, 0, 0, 0, 0, 0, 40, 0);
    run(7, 3, 4, 2, 0, 1, 1, 64, 0);
    run(1000, 1, 0, 0, 1, 3, 2, 70, 0);
    run(130, 5, 3, 7, 2, 2, 1, 90, 1);
    run(1023, 1023, 255, 1023, 15, 0, 0, 40, 0);
    run(64, 0, 1, 1, 0, 3, 0, 20, 0);

    // random cases
    for (int n = 0; n < 400; n++)
      run($urandom % 1024, $urandom % 1024, ($urandom % 2) ? $urandom % 256 : 0, $urandom % 1024,
          ($urandom % 2) ? $urandom % 16 : 0, $urandom % 4, $urandom % 3, 1 + $urandom % 80, $urandom % 2);

    $display("agen_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("PASS agen_tb");
    else
      $display("FAIL agen_tb");
    $finish;
  end

endmodule
